Metal-only ECOs
===============

An ECO changes the released layout in metal alone. The spare cells that the
floorplan places in clusters over the core take the new logic, and no cell is
added, moved or resized. Each change lives in a folder of its own here, with
the RTL change as ``rtl.patch`` against the released sources and, where the
testbench needs it, ``bench.patch`` and ``plusargs``. The released RTL and
scripts stay as they are, so that make rebuilds the released database first.

Running an ECO
--------------

``make metal-eco ECO=rehearsal`` runs these steps into ``build/eco/rehearsal``:

#. The released final layout is rebuilt by make, and its DEF must have the
   sha256 recorded in ``eco/release.sha256`` (one line, as ``sha256sum``
   writes it). A missing or different checksum stops the run.
#. The patches are applied to copies of ``rtl/``, ``model/`` and ``tb/`` in
   ``src/``, and the changed RTL is synthesized with the release's script and
   settings into ``synth/``.
#. ``scripts/eco_derive.py`` compares the new netlist with the released one by
   simulating both on the same random patterns, with registers, macros, clock
   gates and ports as shared inputs. Endpoints whose values differ are the
   change. Their new logic is cut at nets whose values equal those of nets that
   the layout keeps (register, macro and clock gate pins, and ports) and is
   written as a small module, ``patch.v``.
#. Synthesis maps that module onto the spare kinds alone (``mapped.v``), and a
   new register becomes a spare scan flop with its scan pins left tied.
#. ``flow/eco_metal.tcl`` opens the released database, gives each patch cell
   the nearest free spare of its function, lifts the spares' inputs off their
   tie nets, wires the anchors and new nets, and moves each changed endpoint
   to its new driver. A new register takes the leaf clock net of the nearest
   register of the same clock. The touched nets are routed again
   incrementally. If a patch endpoint misses its margin, a free spare buffer
   goes in front of it and the nets are routed again.
#. The final database, DEF, netlist and GDS are written into ``final/`` with
   ``eco_report.txt``, and ``scripts/eco_guard.py`` compares the DEF with the
   released one (``guard.txt``).

``make metal-eco-equiv ECO=rehearsal`` then proves the ECO's netlist equal to
the changed RTL, and ``signoff run signoff/narthex_seq_eco.toml -D
eco=rehearsal`` signs the variant off against the release.

Run the stage in a checkout of the release with its own build folder, as make
built it. The layout stages' stamps hold the paths of their inputs, so a build
folder named by another path (an absolute ``FLOW_BUILD``, say) makes make
rebuild the layout before the checksum is compared.

Settings
--------

``flow/eco_config.tcl`` holds the settings. A patch cell must find its spare
within 30 um of its aim, the mean place of what it connects to. The run stops
with a line that begins with ``ECO STOP``, and writes no database, when a cell
finds no free spare of its function within that reach.

Results
-------

============================== ==============================================
File in ``build/eco/NAME``     Contents
============================== ==============================================
``derive.log``                 changed endpoints, new registers, anchors
``patch.v``, ``mapped.v``      the cut logic, and the same on spare kinds
``final/narthex_seq.*``        database, DEF, netlist and GDS after the ECO
``final/eco_report.txt``       spares used with their places, pins moved,
                               nets routed again, slack before and after
``final/guard.txt``            cells and connections compared with the release
``layout/eco_metal.log``       the layout session
============================== ==============================================

Changes
-------

``rehearsal`` adds the FFT issue parity in bit 108 of the FFT context, one new
register and five gates (run 16). ``no_spare`` adds a 16-bit count of FFT transfers in
bits 127 to 112. Its 87 patch cells need more spares than the clusters near
the FFT port hold, so the run stops (run 16). It shows the stop and is never applied.
