# Parasitics of a routed database, in a session of its own

# extract_parasitics drops the router's patch wires from the database that it reads, so a stage that
# goes on to write its database extracts here, from a copy on disk.
read_db $::env(ODB_FILE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
