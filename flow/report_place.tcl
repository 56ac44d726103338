# Placement reports of cfe

set input_db $::env(FLOW_BUILD)/3_place.odb
set sdc_file constraints/cfe_func.sdc
source flow/load.tcl
estimate_parasitics -placement
set reports $build/reports

proc worst_slack {delay args} {
    set ends [find_timing_paths -path_delay $delay {*}$args]
    if {![llength $ends]} {
        return "none"
    }
    return [format %.3f [get_property [lindex $ends 0] slack]]
}

proc flop_pins {pattern pin} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found {*}[get_pins -quiet "[$inst getName]/$pin"]
        }
    }
    return $found
}

# Timing at the slow corner with ideal clocks
report_tns > $reports/place_timing.txt
report_wns >> $reports/place_timing.txt
report_worst_slack -max >> $reports/place_timing.txt
report_worst_slack -min >> $reports/place_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/place_timing.txt
report_design_area >> $reports/place_timing.txt
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format summary > $reports/place_worst_summary.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -format full > $reports/place_worst_paths.txt
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format json > $reports/place_worst_paths.json
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format summary > $reports/place_hold_summary.txt

# Worst setup path into each unit, for the unit's owner
set units {u_winner u_bank_mux u_equalizer.u_reestimator u_equalizer u_sequencer u_capture u_output u_ring u_ring_link}
for {set lane 0} {$lane < $::env(LANES)} {incr lane} {
    lappend units "g_lane\[$lane\].u_lane"
}
file mkdir $reports/units
foreach unit $units {
    set cells [get_cells -quiet "$unit.*"]
    set label [string map {\\ {} [ _ ] {}} $unit]
    if {![llength $cells]} {
        puts "no cells under $unit"
        continue
    }
    report_checks -path_delay max -to $cells -group_path_count 1 -endpoint_path_count 1 -format json > $reports/units/$label.json
}

# SRAM clock-lead plan: hold at the inputs with ideal clocks, and what the lead costs the input setup
set plan [open $reports/sram_clock_lead.txt w]
puts $plan [format "%-42s %-28s %9s %9s %9s %9s" SRAM "A_CLK net" "in hold" "lead min" "in setup" "read"]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x32_c2_bm_bist"} {
        continue
    }
    set name [$inst getName]
    set inputs {}
    foreach pin {A_ADDR* A_DIN* A_MEN A_WEN A_REN} {
        lappend inputs {*}[get_pins -quiet "$name/$pin"]
    }
    set hold [worst_slack min -to $inputs]
    set setup [worst_slack max -to $inputs]
    set read [worst_slack max -through [get_pins -quiet "$name/A_DOUT*"]]
    set lead [expr {$hold eq "none" ? "none" : [format %.3f [expr {max(0.0, -$hold)}]]}]
    set clock_net [[[$inst findITerm A_CLK] getNet] getName]
    puts $plan [format "%-42s %-28s %9s %9s %9s %9s" [string map {\\ {}} $name] [string map {\\ {}} $clock_net] $hold $lead $setup $read]
}
puts $plan "\nin hold: worst hold slack at the address, data and control pins; lead min: the early clock that hold needs"
puts $plan "in setup: worst setup slack at those pins, which a lead reduces; read: worst setup slack through A_DOUT, which a lead increases"
close $plan

# Reserve on the zero-offset lane's compare register in the winner compare
set lane4 [flop_pins {^u_winner\.(g_compare\[4\]\.word|compare_bus\[(6[4-9]|7[0-9])\])} CLK]
set reserve [open $reports/zero_offset_reserve.txt w]
if {![llength $lane4]} {
    puts $reserve "error: no compare register of lane 4 in u_winner"
} else {
    set slack [worst_slack max -from $lane4]
    puts $reserve "lane 4 compare register: [llength $lane4] flops, worst setup slack $slack ns at the slow corner (at least 1.5 ns required)"
    puts $reserve [expr {$slack ne "none" && $slack >= 1.5 ? "reserve met" : "reserve missed"}]
    close $reserve
    report_checks -path_delay max -from $lane4 -format full >> $reports/zero_offset_reserve.txt
}

# Layout picture
save_image -width 640 $build/3_place.png
