# Engineering change on the routed database of cfe: slew, capacitance and hold left after routing

# A second round starts from the first one's database with the sign-off run's parasitics (ECO_INPUT, ECO_OUTPUT, ECO_SPEF)
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_route"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "5_3_eco"}]
set input_db $::env(FLOW_BUILD)/$eco_input.odb
set sdc_file constraints/cfe_flow.sdc
set with_fast_corner 1
set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $build/reports

proc report_step {label} {
    puts "eco: $label"
    report_wns
    report_tns
    report_worst_slack -min
    report_check_types -max_slew -max_capacitance -max_fanout
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "eco: [$net getName] has no driver"
}

# Note each cell's master and place, to find the nets that the change touches
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $states
}

# Time the routed wires as extracted, by the flow or by the sign-off run at each corner
if {[info exists ::env(ECO_SPEF)]} {
    read_spef -corner slow $::env(ECO_SPEF)/slow_1p08V_125C.spef
    read_spef -corner fast $::env(ECO_SPEF)/fast_1p32V_m40C.spef
} else {
    read_spef -corner slow $build/5_route.spef
    read_spef -corner fast $build/5_route.spef
}
report_step "routed, before the change"
set before [cell_states]

# Upsize the clock buffers whose register pins see more than 0.2 ns of slew at the slow corner
# Sign-off holds clock-pin slew to 0.15 ns at the typical corner, which the slow corner's 0.2 ns leaves with room.
set upsized 0
set next_size [dict create sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16]
foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= 0.2} {
        continue
    }
    set driver [net_driver [[sta::sta_to_db_pin $pin] getNet]]
    set master [[$driver getInst] getMaster]
    if {[dict exists $next_size [$master getName]]} {
        [$driver getInst] swapMaster [[ord::get_db] findMaster [dict get $next_size [$master getName]]]
        incr upsized
    }
}
puts "eco: $upsized clock buffers upsized for slew"

# Repair slew and capacitance, setup in functional mode, then hold at both corners
remove_fillers
global_route -start_incremental
repair_design
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 0.02 -max_passes 10 -repair_tns 100
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_timing -hold -hold_margin 0.03
detailed_placement
check_placement -verbose

# Take the wires off every net of a new, resized or moved cell, so that the router lays them again
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend touched $net
        }
    }
}
set touched [lsort -unique $touched]
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [llength $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# Fill the rows again and route the touched nets
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
set route_args [list -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -or_seed 7 -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < 3} {
    remove_fillers
    repair_antennas sg13g2_antennanp -ratio_margin 10
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route {*}$route_args
    incr rounds
}
check_antennas -report_file $reports/eco_antennas.txt
write_db $build/$eco_output.odb
