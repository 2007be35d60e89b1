# Parasitics of the routed design, written in a session of their own, since
# extraction drops the router's patches from the database.
read_db $::env(BUILD)/5_route.odb
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_OUTPUT)
