# Settings of the leakage recovery (flow/recover.tcl)

# Margins at the slow corner under the 950 MHz constraints. A net driven in
# LVT or SLVT keeps the timing ECO's setup margin. A driver moves to RVT only
# while every path through it keeps the ECO's floor of 10 ps plus the costliest
# measured tap's cost at RVT drive. That tap, 42.9 ps on net8583 of release 1.2
# at 950 MHz, was driven by an LVT cell (input8583, HB3xp67_ASAP7_75t_L), so
# scaled by the kit's load slopes at the slow corner (3.20 ps/fF in RVT against
# 2.54 in LVT) it costs 54 ps at RVT drive, and the margin is 10 + 54 = 64 ps.
set recover_setup_margin $eco_setup_margin
set recover_rvt_margin 64
set recover_hold_margin $eco_hold_margin

# Threshold order: a cell moves one step at a time, SLVT to LVT first, since
# that step saves about six times what LVT to RVT saves on the same cell.
# The clock gates, the spare cells and the ties keep their cells.
set recover_steps {SL L L R}

# The port budgets count from a register near the mean clock arrival, which
# sign-off picks anew on the layout that it reads. A register's clock pin
# loads its leaf buffer, so moving registers or clock buffers moves clock
# arrivals, the mean and the register picked, and with them the slack of
# every port path, by amounts that this stage's two-corner session does not
# read as sign-off does. Registers and the clock tree therefore keep their
# cells (run 27, attempt f), and so do the cells on port paths.
set recover_registers 0
set recover_port_paths 0
# Inputs held constant in the functional mode, whose fan-out is no port path
set recover_constant_ports {core_clk ring_clk scan_en test_mode}

# Rounds of each step: the cells whose worst setup slack lies at least this
# far above the margin that they need after the move, most slack first.
set recover_thresholds {400 250 160 100 60 35 20 10 5 0}
# Then the cells left with room in batches of this many, most slack first,
set recover_batch 400
# and then rounds that move one cell of each group of equal worst slack (cells
# on one worst path share it), at most this many rounds a step.
set recover_greedy_rounds 40
# A round whose moves still break a rule after this many reversals is taken
# back whole.
set recover_revert_passes 10

# Paths that start or end at an SRAM keep at least their release 1.3 slack at
# SS and FF: the SRAM models are typical with a 10% derate, and a slow SRAM
# could read up to 70 ps later than timed. The stage times the fast corner's
# setup only through its worst scene, and moves beside those paths passed
# slew and load on to them (run 27, attempt h), so every cell in the fan-in of
# an SRAM input or of an endpoint that an SRAM output reaches keeps its cell.
set recover_keep_sram_cones 1

# With this set, the clock tree's buffers try LVT after the logic, a few at a
# time.
set recover_clock_tree 0
set recover_clock_batch 4
