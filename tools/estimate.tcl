# Estimate settings of the place-and-route tool

# Foretell extraction from the kit's rules
# Without them the estimate prices the trunks' 0.16 um wires at the least width, and the taps read 14 ps late.
set_extraction_rules_file $::platform_dir/rcx_patterns.rules
