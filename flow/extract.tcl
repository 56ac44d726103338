# Parasitics of a routed stage of cfe, in a session that writes no database

set stage $::env(EXTRACT_STAGE)
set input_db $::env(FLOW_BUILD)/$stage.odb
source flow/load.tcl

# Extract in a session of its own, since extraction drops the router's patches from the database in memory
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/$stage.spef
