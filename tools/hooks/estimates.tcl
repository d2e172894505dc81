# Wire estimates
# The router can price estimated wires from the extraction rules, so that placement-stage slack
# foretells the extracted slack that sign-off reads.
set_extraction_rules_file $platform_dir/rcx_patterns.rules
