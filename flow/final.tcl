# Metal fill and final views of cfe

set final_input [expr {[info exists ::env(FINAL_INPUT)] ? $::env(FINAL_INPUT) : "5_5_hold"}]
# Output path below the build folder, without the extension; the ECO rounds' fill view writes its own
set final_output [expr {[info exists ::env(FINAL_OUTPUT)] ? $::env(FINAL_OUTPUT) : "6_final"}]
set input_db $::env(FLOW_BUILD)/$final_input.odb
source flow/load.tcl

# Fill Metal1 to TopMetal1 only, since TopMetal2 belongs to the chip above the block
density_fill -rules $build/fill.json
global_connect

write_db $build/$final_output.odb
write_def $build/$final_output.def
write_verilog $build/$final_output.v
