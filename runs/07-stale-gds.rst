Run 07: whole sign-off stopped on a stale GDS
=============================================

RTL at commit 5137fd8, flow at 80a513e, built by ``make signoff`` at 8
threads. The room-flag change of the completion queue took setup at the slow
corner from -11.9 ps to a pass, and the new crossing and constant-output
entries passed:

::

  PASS  structure    7 of 7 items passed
  PASS  crossings    10 of 10 items passed
  PASS  slack        36 of 36 items passed
  FAIL  lvs          0 of 3 items passed
          fail gds/wires: 4746751 wires, vias or pins of the database are missing from the GDS: on M1 at 78.273 68.805 um, ...
          fail gds/cells: 1065079 cells differ between the GDS and the database: FILLER_0_1099 (FILLERxp5_ASAP7_75t_L) is not at its place in the GDS, ...

The GDS was the one streamed in run 06 (17:32), while the database was from
18:19. The make rule gave the DEF and netlist of each stage a rule without a
recipe behind the database, so make kept the DEF's old date and did not stream
the GDS again. The three files are now one grouped target. The run was stopped
once the cause was clear, and run 08 repeated it with a fresh GDS. Of the
checks that had finished, bench, coverage, mutants, gatesim, equivalence, the
RTL comparison, grid, macros, electrical, corners, parasitics and power
passed.
