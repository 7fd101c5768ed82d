# ==============================================================================
# write_final.tcl  Final DEF from the database before extraction
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

write_def $::env(FINAL_DEF)
