source [file dirname [info script]]/common.tcl

# A session of its own, because extraction drops the router's patches from
# the database that it reads.
load_design $::env(IN_DB)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT_SPEF)
