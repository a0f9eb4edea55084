# Estimates on the global routes follow the extraction rules, so the repair
# before detailed routing sees the wires as extraction will.
set_extraction_rules_file $platform_dir/rcx_patterns.rules
