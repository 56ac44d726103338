# Repair and detailed placement of cfe

set input_db $::env(FLOW_BUILD)/3_3_stitched.odb
set sdc_file constraints/cfe_flow.sdc
source flow/load.tcl

proc report_step {label start} {
    puts "place: $label took [expr {[clock seconds] - $start}] s"
    report_wns
    report_tns
}

# Give each tied pin a tie cell nearby
set start [clock seconds]
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

# Join the diodes fixed across from the SRAM pins to their pins' nets, now that each tied pin has its tie cell,
# all but the clock pins' diodes, which routing joins once the trees are built
hold_sram_edge_nets 0
lassign [connect_sram_diodes 0] diodes joined
hold_sram_edge_nets 1
puts "place: $joined of $diodes SRAM pin diodes, all but the clock pins', joined to their pins' nets"

# Buffer the ports, then repair slew, capacitance and fanout
# Repair to 0.8 ns of slew, since Liberty's 2.5 ns limit leaves edges a third of the period long
buffer_ports -inputs -outputs
set_max_transition 0.8 [current_design]
estimate_parasitics -placement
repair_design
report_design_area
report_step "electrical repair" $start

# Repair setup in functional mode, with ideal clocks and 0.4 ns of margin
# In run r19 each repair before routing stopped within 0.05 ns of its target, and routing then took about 0.5 ns
# from the worst paths: repair leaves the paths whose short nets the estimate reads light, so the margin is set
# for what routing takes, from here on, where changes are cheapest.
# Hold scan_en and test_mode at 0 first, as cfe_func.sdc does: left free, they put 7,000 shift endpoints at the core
# period behind the ring clock's input budget, which no repair can meet and which took the repair's whole effort.
# Hold waits for the tree: with ideal clocks the SRAM inputs show the hold that the planned clock lead takes up.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
report_step "functional mode before setup repair" [clock seconds]
set start [clock seconds]
repair_timing -setup -setup_margin 0.4 -max_utilization 68 -max_passes 10 -repair_tns 100
report_design_area
report_step "setup repair" $start

# Count the rebuffer cells, which repair can string into long chains on side paths
set rebuffers [llength [get_cells -quiet rebuffer*]]
puts "place: $rebuffers rebuffer cells"

# Legalize, with the SRAMs, their halos and the SRAM input diodes fixed
set start [clock seconds]
detailed_placement
optimize_mirroring
check_placement -verbose
report_design_area
estimate_parasitics -placement
report_step "legalization" $start

# Connect the supply pins of repair buffers and tie cells
global_connect

write_db $build/3_place.odb
