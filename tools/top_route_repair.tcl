# Hook of the top's routing stage: laypnr repairs setup and hold on the extracted routed
# wires with the stage's margins, routes the changes and extracts again
set_extraction_rules_file $platform/rcx_patterns.rules
repair_routed_timing -extract_args "-ext_model_file $platform/rcx_patterns.rules" \
  -setup_margin $setup_margin -hold_margin $hold_margin
