# Repair and detailed placement of cfe

set input_db $::env(FLOW_BUILD)/3_3_stitched.odb
set sdc_file constraints/cfe_flow.sdc
source flow/load.tcl

# Give each tied pin a tie cell nearby
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

# Buffer the ports, then repair slew, capacitance and fanout
# Repair to 0.8 ns of slew, since Liberty's 2.5 ns limit leaves edges a third of the period long
buffer_ports -inputs -outputs
set_max_transition 0.8 [current_design]
estimate_parasitics -placement
repair_design
report_design_area

# Legalize, with the SRAMs and their halos fixed
detailed_placement
optimize_mirroring
check_placement -verbose
report_design_area

# Connect the supply pins of repair buffers and tie cells
global_connect

write_db $build/3_place.odb
