# wire estimates from the platform's extraction rules, which the router's own estimator reads in place of
# setRC's single figure for all layers
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
