# The tree builder trades skew for slack unless it is bounded.
lappend cts_options -max_skew $cts_max_skew
