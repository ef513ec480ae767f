source flow/lane/common.tcl
read_corners {SS}
read_db $::env(EXTRACT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
