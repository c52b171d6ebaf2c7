# Hook of the routing stage: laypnr repairs timing on the extracted routed wires,
# routes the changes and extracts again
set_extraction_rules_file $platform/rcx_patterns.rules
repair_routed_timing -extract_args "-ext_model_file $platform/rcx_patterns.rules" -hold_margin $hold_margin
