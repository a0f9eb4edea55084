# The builder balanced the tree before the SRAM clock buffers were added, so it
# is evened out again with them in place, by skew alone.
repair_clock_tree -max_skew $cts_max_skew -no_timing
