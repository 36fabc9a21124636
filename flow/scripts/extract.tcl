# Markeb-TXF parasitics of a routed database

# Extraction rewrites every wire of the session's database, which the detailed router then reads
# back as zero-length segments, so a stage that routes after timing extracts in this session.

source [file join [file dirname [info script]] load.tcl]
read_db $::env(FLOW_EXTRACT_DB)
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_EXTRACT_SPEF)
