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

# Guard the SRAM pins with diodes. The SRAM's own wire from an input pin to its gates takes up to 41% of the
# antenna limit, and a diode protects a gate only from the lowest metal that joins them, so a diode far from the pin
# leaves the wire between them charged. One diode therefore sits straight across from each SRAM input, whatever
# drives it, in the first rows outside the pin halo: the cell's pin A under the SRAM pin where the row has room,
# else in the nearest free sites of that row or the next rows out. The diodes are fixed there first, and
# legalization then moves the cells that stood in their sites; placed before legalization instead, they were put
# up to 120 um further out, since the rows by the pins are full.
# A gate input that an SRAM output drives from over 100 um away gets a diode beside it, legalized. A read register
# beside the pin needs none: one placed for it was legalized up to 150 um away in run r14 and put the read output
# over its load limit.
hold_sram_edge_nets 0
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width [$diode_master getWidth]
set diode_pin_x 0
foreach mpin [[$diode_master findMTerm A] getMPins] {
    foreach geometry [$mpin getGeometry] {
        set diode_pin_x [expr {([$geometry xMin] + [$geometry xMax]) / 2}]
    }
}
set diodes 0
set pin_diodes 0
proc add_diode {net x y {orient ""}} {
    global block diode_master diodes
    set diode [odb::dbInst_create $block $diode_master "sram_diode_$diodes"]
    if {$orient ne ""} {
        $diode setOrient $orient
    }
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diodes
    return $diode
}
# Sites taken in each row by the diodes fixed so far
array set taken {}
proc site_free {row_name x width} {
    global taken
    if {![info exists taken($row_name)]} {
        return 1
    }
    foreach span $taken($row_name) {
        if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width} {
            return 0
        }
    }
    return 1
}
set diode_reach 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x32_c2_bm_bist"} {
        continue
    }
    set sram_box [$inst getBBox]
    set keepout ""
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMin] <= [$sram_box xMin] && [$box yMin] <= [$sram_box yMin] &&
            [$box xMax] >= [$sram_box xMax] && [$box yMax] >= [$sram_box yMax]} {
            set keepout $box
        }
    }
    if {$keepout eq ""} {
        error "route: no placement blockage around [$inst getName]"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} {
            continue
        }
        set pin [$iterm getBBox]
        set pin_x [$pin xCenter]
        set south [expr {2 * [$pin yCenter] < [$sram_box yMin] + [$sram_box yMax]}]
        set edge [expr {$south ? [$sram_box yMin] : [$sram_box yMax]}]
        # The first six rows outside the keep-out on the pin's side that reach under the pin, each with the
        # nearest free sites to the pin, the cost being the distance from the pin
        set best ""
        set band [expr {6 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {$south ? ([$row_box yMax] > [$keepout yMin] || [$row_box yMin] < [$keepout yMin] - $band)
                       : ([$row_box yMin] < [$keepout yMax] || [$row_box yMax] > [$keepout yMax] + $band)} {
                continue
            }
            if {$pin_x < [$row_box xMin] || $pin_x > [$row_box xMax]} {
                continue
            }
            set site [[$row getSite] getWidth]
            set origin [lindex [$row getOrigin] 0]
            set x0 [expr {$origin + round(double($pin_x - $diode_pin_x - $origin) / $site) * $site}]
            set row_y [$row_box yMin]
            set rise [expr {$south ? $edge - [$row_box yMax] : $row_y - $edge}]
            for {set step 0} {$step <= 40} {incr step} {
                set found ""
                foreach x [list [expr {$x0 - $step * $site}] [expr {$x0 + $step * $site}]] {
                    if {$x >= [$row_box xMin] && $x + $diode_width <= [$row_box xMax] &&
                        [site_free [$row getName] $x $diode_width]} {
                        set found $x
                        break
                    }
                }
                if {$found ne ""} {
                    set cost [expr {abs($found + $diode_pin_x - $pin_x) + $rise}]
                    if {$best eq "" || $cost < [lindex $best 0]} {
                        set best [list $cost $row $found $row_y]
                    }
                    break
                }
            }
        }
        if {$best eq ""} {
            error "route: no free site outside the halo for a diode at [$inst getName]/[[$iterm getMTerm] getName]"
        }
        lassign $best cost row x y
        lappend taken([$row getName]) [list $x [expr {$x + $diode_width}]]
        set diode [add_diode $net $x $y [$row getOrient]]
        $diode setPlacementStatus FIRM
        incr pin_diodes
        set diode_reach [expr {max($diode_reach, $cost / 1000.0)}]
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || ![$iterm isOutputSignal]} {
            continue
        }
        set box [$iterm getBBox]
        foreach load [$net getITerms] {
            lassign [[$load getInst] getLocation] load_x load_y
            set reach [expr {(abs($load_x - [$box xMin]) + abs($load_y - [$box yMin])) / 1000.0}]
            if {[$load isInputSignal] && [$load getInst] ne $inst && $reach > 100} {
                add_diode $net $load_x $load_y
            }
        }
    }
}
puts "route: $diodes diodes at the SRAM pins, $pin_diodes of them fixed across from the inputs, each pin A within\
      [format %.1f $diode_reach] um of its SRAM pin (across the halo and along the row)"
detailed_placement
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
