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

# A trial run may raise the margins to try the repair on a patch that passes.
foreach setting {eco_patch_setup_margin eco_patch_hold_margin} {
  if {[info exists ::env([string toupper $setting])]} {
    set $setting $::env([string toupper $setting])
  }
}

# Router rounds after a stop on a pin without access (DRT-1231)
set eco_route_rounds 3
