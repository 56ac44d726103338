# Global placement of cfe

set input_db $::env(FLOW_BUILD)/2_floorplan.odb
set sdc_file constraints/cfe_flow.sdc
source flow/load.tcl

# Place timing-driven at a density that leaves room for repair and the spares
global_placement -density 0.60 -pad_left 1 -pad_right 1 -timing_driven -skip_io
report_design_area

write_db $build/3_1_global.odb
