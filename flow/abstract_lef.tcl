read_db $::env(INPUT_DB)

# abstract
# every layer that the partition routes is closed over its whole outline, so the top crosses on M6 and M7
write_abstract_lef -bloat_occupied_layers $::env(RESULT_DIR)/abstract/$::env(DESIGN).lef
