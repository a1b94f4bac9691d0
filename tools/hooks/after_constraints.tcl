# estimates follow the platform's extraction rules
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules

# sign-off times by tables on extracted wires, without crosstalk
set_signoff_aim -placed
