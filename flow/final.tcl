# Metal fill and final views of cfe

set final_input [expr {[info exists ::env(FINAL_INPUT)] ? $::env(FINAL_INPUT) : "5_5_hold"}]
set input_db $::env(FLOW_BUILD)/$final_input.odb
source flow/load.tcl

# Fill Metal1 to TopMetal1 only, since TopMetal2 belongs to the chip above the block
density_fill -rules $build/fill.json
global_connect

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
