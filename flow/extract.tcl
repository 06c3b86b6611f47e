source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(EXTRACT_DB)

# Extraction rewrites the wires that it reads and is not geometry-preserving, so it runs in a session of its
# own and the database is never written after it
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
