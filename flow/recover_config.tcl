# Settings of the leakage recovery (flow/recover.tcl)

# Margins at the slow corner under the 950 MHz constraints. A cell in LVT or
# SLVT keeps the timing ECO's setup margin through it. A cell in RVT keeps
# the metal-only stage's floor of 10 ps plus the costliest tap's cost at RVT
# drive: the 42.9 ps tap on net8583 of release 1.2 at 950 MHz, driven by an
# LVT cell (input8583, HB3xp67_ASAP7_75t_L), scaled by the kit's load slopes at
# the slow corner (3.20 ps/fF in RVT against 2.54 in LVT) to 54 ps. On an SRAM
# path the cell keeps the SRAM floor plus the costliest tap instead
# (flow/margins.tcl).
set recover_setup_margin $eco_setup_margin
set recover_rvt_margin 64
set recover_hold_margin $eco_hold_margin

# Order of the steps, each a kind of cell and a move of one flavour. SLVT to
# LVT saves about six times what LVT to RVT saves on the same cell, so it
# goes first. The clock tree moves before them all, level by level, if
# recover_clock_tree is set. It is not: each of the levels 0 to 3 (682, 47, 4
# and 6 buffers) broke 1,256 to 1,546 endpoint floors, the worst port path
# falling from 28.8 to 24.3 ps at level 2 (run 30, attempt a).
set recover_steps {logic SL L registers SL L registers L R logic L R}
set recover_registers 1
set recover_clock_tree 0

# The flavours that each kind of cell may take after the recovery. The tree
# is built in LVT, its SRAM buffers in SLVT, and the registers in all three
# (flow/config.tcl).
set recover_clock_vts {SL L}
set recover_register_vts {SL L R}
set recover_logic_vts {SL L R}

# Inputs held constant in the functional mode, which carry no port path
set recover_constant_ports {core_clk ring_clk scan_en test_mode}

# The port registers' largest distance from their clock's mean arrival that
# sign-off allows at every corner (5 % or 30 ps on ASAP7)
set recover_port_spread_max 30

# Rounds of each step: the cells whose worst setup slack lies at least this
# far above what they need after the move, most slack first,
set recover_thresholds {150 60 20 0}
# then the cells left with room in batches of this many, most slack first,
set recover_batch 5000
# and then rounds that move one cell of each group of equal worst slack (cells
# on one worst path share it), at most this many rounds a step.
set recover_greedy_rounds 0
# A round whose moves still break a rule after this many reversals is taken
# back whole.
set recover_revert_passes 6

# Failures traced to the moves near them in each pass of a round, worst first
set recover_trace_limit 40

# Rounds of flavour changes that bring SRAM paths up to the floor. With no
# LVT cell left on a read's worst path, the leaf buffer of its capturing
# register may move to LVT to delay the capture. It is not tried: on the six
# reads from the successor lists' SRAMs to u_queue.cpl_room[3] that move broke
# 29 floors of other SRAM paths (run 30, attempts b to e).
set recover_floor_passes 6
set recover_capture_leaves 0

# Threads of each child session (FF functional, FF shift, TT functional)
set recover_child_threads 2
