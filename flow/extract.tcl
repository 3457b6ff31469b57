set_thread_count $::env(THREADS)

# Extraction changes the wires that it reads, and a detailed route after it in the same
# session found 70,755 markers on a clean database, so it runs in a session of its own.
read_db $::env(OUT)/$::env(STAGE).odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT)/$::env(STAGE).spef
