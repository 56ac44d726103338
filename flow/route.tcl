# Global routing, antennas, fill cells and detailed routing of cfe

set input_db $::env(FLOW_BUILD)/4_cts.odb
set sdc_file constraints/cfe_flow.sdc
set with_fast_corner 1
set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $build/reports

proc report_step {label start} {
    puts "route: $label took [expr {[clock seconds] - $start}] s"
    report_wns
    report_tns
    report_worst_slack -min
}

# Each SRAM signal pin has a diode fixed across from it since placement, before the clock trees were built, so that
# no cell moves here. Join the clock pins' diodes, check that each other diode is still joined to its pin's net, and
# join it again where a repair has put another net on the pin.
hold_sram_edge_nets 0
lassign [connect_sram_diodes 1] diodes joined
puts "route: $diodes SRAM pin diodes, $joined of them joined to a net here"
check_placement -verbose
global_connect

# Route globally, with the lower layers derated, since Metal2 crowding slows detailed routing most
set start [clock seconds]
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -guide_file $build/route.guide -congestion_iterations 100 \
    -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_step "global route" $start
write_db $build/5_1_grt.odb

# Repair at global route, setup in functional mode first, then hold at both corners
set start [clock seconds]
hold_sram_edge_nets 1
global_route -start_incremental
repair_design
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
# Repair to 0.5 ns of margin: in run r19 the worst paths lost about 0.5 ns from global to detailed routing
repair_timing -setup -setup_margin 0.5 -max_utilization 72 -max_passes 10 -repair_tns 100
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_timing -hold -hold_margin 0.05 -max_utilization 72
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
estimate_parasitics -global_routing
report_step "repair at global route" $start

# Repair antennas on the global routes
set start [clock seconds]
hold_sram_edge_nets 0
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
report_step "antenna repair" $start
write_db $build/5_2_grt_repaired.odb

# Fill the rows with the kit's fill cells, no decap cells
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# Route in detail
set start [clock seconds]
set route_args [list -output_drc $reports/route_drc.rpt -output_maze $build/route_maze.log -droute_end_iter 64 -or_seed 7 -verbose 1]
detailed_route {*}$route_args
puts "route: detailed route took [expr {[clock seconds] - $start}] s"

write_db $build/5_route.odb

# Repair the antennas that the detailed routes still break, and route those nets again
# The diodes need free sites, so the fill cells come out for each round and go back before routing.
# A net that one diode a round does not mend gets more diodes and a wider margin in each later round: in run r27
# net16129 kept a Metal3 ratio of 279 through three rounds of one diode each.
set rounds 0
while {[check_antennas] && $rounds < 5} {
    set start [clock seconds]
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations [expr {$rounds + 1}] -ratio_margin [expr {10 + 10 * $rounds}]
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route {*}$route_args
    incr rounds
    puts "route: antenna round $rounds took [expr {[clock seconds] - $start}] s"
}
check_antennas -report_file $reports/route_antennas.txt
write_db $build/5_route.odb
