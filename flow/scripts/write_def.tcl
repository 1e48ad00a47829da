read_db $::env(RESULTS_DIR)/$::env(DEF_STAGE).odb
write_def $::env(DEF_OUTPUT)
