# Settings of the metal-only ECO stage

# A patch cell takes a spare within this distance of its aim, the mean place of
# the cells and kept nets that it connects. It lies above the 27 um within which
# every row site has a cluster centre, so a lone gate always finds a cluster.
set eco_spare_reach 30.0

# The patch's own paths must meet these margins, as the flow's ECO asks of the
# whole block, or spare buffers are put in front of their endpoints.
set eco_patch_setup_margin 10
set eco_patch_hold_margin 10
set eco_repair_rounds 3
set repair_buffer_function BUF*

# Floors
# The stage times as sign-off does and reads within a picosecond of it near
# the limit (eco/README.rst). The setup floor, the SRAM floors and the tap
# thresholds are shared with the leakage recovery, which leaves the taps the
# slack that they need. Hold moves only at the patch's endpoints, which keep
# their own margin, and at the ports with the mean clock arrival, so its floor
# lies under the release's 10 ps.
source [file join [file dirname [info script]] margins.tcl]
set eco_hold_floor 5

# A trial run may raise the margins to try the repair on a patch that passes.
foreach setting {eco_patch_setup_margin eco_patch_hold_margin} {
  if {[info exists ::env([string toupper $setting])]} {
    set $setting $::env([string toupper $setting])
  }
}

# The functional constraints are those of the flow's mode list, the 950 MHz
# grade's. A measurement run may time the other grade with ECO_FUNC_SDC.
if {[info exists ::env(ECO_FUNC_SDC)]} {
  dict set mode_sdc func $::env(ECO_FUNC_SDC)
}

# Router rounds after a stop on a pin without access (DRT-1231)
set eco_route_rounds 3

# A probe of the tap cost may name the nets that it must tap (ECO_TAP_NETS),
# and the stage reads each as it is, whatever its slack.
set eco_tap_nets [expr {[info exists ::env(ECO_TAP_NETS)] ? $::env(ECO_TAP_NETS) : ""}]
