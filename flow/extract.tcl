# Extraction of a routed database in a session of its own, so that the caller's database keeps the
# router's patches (extract_parasitics drops them from the database it runs on)
set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
