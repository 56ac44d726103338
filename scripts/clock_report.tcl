# Clock figures of one mode and corner

set database $::env(CLOCK_REPORT_DB)
set mode $::env(CLOCK_REPORT_MODE)
set corner $::env(CLOCK_REPORT_CORNER)
set spef $::env(CLOCK_REPORT_SPEF)
set output $::env(CLOCK_REPORT_JSON)
set problems {}

# Liberty of each corner
# The kit has no fast SRAM view at -40 C, so the fast corner takes the SRAM's -55 C view.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set views {
    slow    {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C}
    typical {sg13g2_stdcell_typ_1p20V_25C   RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C}
    fast    {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C}
}
lassign [dict get $views $corner] cell_view sram_view

puts "clock_report: $mode mode, $corner corner, reading $database"
read_db $database
read_liberty $platform/lib/$cell_view.lib
read_liberty $sram_dir/lib/$sram_view.lib
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Constraints of the mode
# The port budgets in the constraints read this flag and count from the tree's mean arrival.
set ::clock_tree_built 1
read_sdc constraints/cfe_$mode.sdc

# Parasitics
if {$spef ne ""} {
    read_spef $spef
    set parasitics "read_spef $spef"
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "estimate_parasitics -global_routing (global routing guides in the database)"
} else {
    estimate_parasitics -placement
    set parasitics "estimate_parasitics -placement (no global routing guides in the database)"
}
puts "clock_report: parasitics from $parasitics"

proc json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\" \n \\n \t \\t} $text]\""
}

proc json_number {value} {
    if {$value eq ""} {
        return null
    }
    return [format %.4f $value]
}

proc liberty_class {master} {
    global classes
    if {![dict exists $classes $master]} {
        set cell [sta::find_liberty_cell $master]
        set class other
        if {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
            set class buffer
        }
        dict set classes $master $class
    }
    return [dict get $classes $master]
}

proc pin_value {pin property} {
    global problems
    set value [get_property $pin $property]
    if {![string is double -strict $value]} {
        lappend problems "cannot read $property at [get_full_name $pin]"
        return ""
    }
    return $value
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Register and SRAM clock pins of each clock
# A pin's arrival is taken midway between its early and late latency, which removes the on-chip variation derates.
set classes {}
set block [ord::get_db_block]
set register_masters {}
set arrival_of {}
set worst_slew ""
set worst_slew_pin ""
set clock_figures {}
set sram_pins {}
foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
    set clock_object [get_clocks $clock]
    set propagated [$clock_object is_propagated]
    set arrivals {}
    foreach edge {rise fall} {
        foreach pin [all_registers -clock_pins -${edge}_clock $clock] {
            set cell [get_cells -of_objects $pin]
            set early [pin_value $pin arrival_min_$edge]
            set late [pin_value $pin arrival_max_$edge]
            set slew [pin_value $pin slew_max]
            if {$early eq "" || $late eq "" || $slew eq ""} {
                continue
            }
            set arrival [expr {($early + $late) / 2.0}]
            dict set arrival_of [[sta::sta_to_db_pin $pin] getName] $arrival
            if {$worst_slew eq "" || $slew > $worst_slew} {
                set worst_slew $slew
                set worst_slew_pin [get_full_name $pin]
            }
            if {[get_property [get_lib_cells -of_objects $cell] is_memory]} {
                lappend sram_pins [list $pin $clock $arrival]
                continue
            }
            dict set register_masters [get_property $cell ref_name] 1
            lappend arrivals $arrival
        }
    }
    set count [llength $arrivals]
    set minimum ""
    set mean ""
    set maximum ""
    set skew ""
    if {$count} {
        set minimum [tcl::mathfunc::min {*}$arrivals]
        set maximum [tcl::mathfunc::max {*}$arrivals]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / double($count)}]
        set skew [expr {$maximum - $minimum}]
    } else {
        lappend problems "$clock reaches no register"
    }
    puts [format "clock_report: %s %d registers, arrival %s to %s ns" $clock $count [json_number $minimum] [json_number $maximum]]
    dict set clock_figures $clock [list $propagated $count $minimum $mean $maximum $skew]
}

# Skew as report_clock_skew gives it
# Its -clocks option fails in this OpenSTA build, so every clock is reported and the blocks are split by name.
# The redirect runs its body in its own scope, so the command goes in with its values substituted.
set sta_skew {}
foreach check {setup hold} {
    sta::with_output_to_variable text "report_clock_skew -$check -digits 4"
    set current ""
    foreach line [split $text \n] {
        if {[regexp {^Clock (\S+)} $line -> current]} {
            continue
        }
        if {[regexp "^\\s*(-?\[0-9.\]+) $check skew" $line -> value] && $current ne ""} {
            dict set sta_skew $current $check $value
        }
    }
}
dict for {clock figures} $clock_figures {
    foreach check {setup hold} {
        if {[dict exists $sta_skew $clock $check]} {
            dict lappend clock_figures $clock [dict get $sta_skew $clock $check]
        } else {
            dict lappend clock_figures $clock ""
            lappend problems "cannot read the $check skew of $clock from report_clock_skew"
        }
    }
}

# Tree structure from each clock port
# A sink with no buffer or inverter between it and the port hangs on an ideal clock net.
set tree_figures {}
foreach clock [dict keys $clock_figures] {
    set buffers 0
    set other_cells 0
    set sinks 0
    set unbuffered 0
    set shallowest ""
    set deepest 0
    set widest 0
    set queue {}
    foreach source [get_property [get_clocks $clock] sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            lappend queue [list [$bterm getNet] 0]
        }
    }
    set visited {}
    while {[llength $queue]} {
        lassign [lindex $queue 0] net depth
        set queue [lrange $queue 1 end]
        if {[dict exists $visited [$net getName]]} {
            continue
        }
        dict set visited [$net getName] 1
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr loads
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[dict exists $register_masters $master] || [[$inst getMaster] isBlock]} {
                incr sinks
                set deepest [expr {max($deepest, $depth)}]
                set shallowest [expr {$shallowest eq "" ? $depth : min($shallowest, $depth)}]
                if {$depth == 0} {
                    incr unbuffered
                }
                continue
            }
            set outputs {}
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend outputs [$out getNet]
                }
            }

            # Skip antenna diodes and other loads that drive nothing
            if {![llength $outputs]} {
                continue
            }
            set next_depth $depth
            if {[liberty_class $master] eq "buffer"} {
                incr buffers
                incr next_depth
            } else {
                incr other_cells
            }
            foreach out $outputs {
                lappend queue [list $out $next_depth]
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    if {$shallowest eq ""} {
        set shallowest 0
    }
    dict set tree_figures $clock [list $buffers $other_cells $sinks $unbuffered $shallowest $deepest $widest]
    puts "clock_report: $clock tree has $buffers buffers and inverters, $other_cells other cells, $sinks sinks ($unbuffered unbuffered),\
$shallowest to $deepest buffer levels, largest fanout $widest"
}

# SRAM clock lead
# The lead counts from the mean arrival at the flops that drive the SRAM's pins and capture its read data,
# because those are the paths that it serves. The lead from the clock's mean register arrival is shown beside it.
proc port_flop_pins {inst} {
    global register_masters arrival_of
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "A_CLK"} {
            continue
        }
        set queue [list [list $net 0]]
        while {[llength $queue]} {
            lassign [lindex $queue 0] net depth
            set queue [lrange $queue 1 end]
            if {$depth > 8} {
                continue
            }
            if {[$iterm isInputSignal]} {
                set others [net_driver $net]
            } else {
                set others {}
                foreach load [$net getITerms] {
                    if {[$load isInputSignal]} {
                        lappend others $load
                    }
                }
            }
            foreach other $others {
                set flop [$other getInst]
                set master [[$flop getMaster] getName]
                if {[dict exists $register_masters $master]} {
                    foreach pin [$flop getITerms] {
                        if {[dict exists $arrival_of [$pin getName]]} {
                            dict set found [$pin getName] 1
                        }
                    }
                } elseif {[liberty_class $master] eq "buffer"} {
                    foreach pin [$flop getITerms] {
                        set through [expr {[$iterm isInputSignal] ? [$pin isInputSignal] : [$pin isOutputSignal]}]
                        if {$through && [$pin getNet] ne "NULL"} {
                            lappend queue [list [$pin getNet] [expr {$depth + 1}]]
                        }
                    }
                }
            }
        }
    }
    return [dict keys $found]
}

set sram_figures {}
foreach entry [lsort -index 0 -dictionary [lmap item $sram_pins {list [get_full_name [lindex $item 0]] {*}$item}]] {
    lassign $entry name pin clock arrival
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set sram [get_full_name [get_cells -of_objects $pin]]
    set flops [port_flop_pins $inst]
    set port_mean ""
    set lead ""
    if {[llength $flops]} {
        set sum 0.0
        foreach flop $flops {
            set sum [expr {$sum + [dict get $arrival_of $flop]}]
        }
        set port_mean [expr {$sum / [llength $flops]}]
        set lead [expr {$port_mean - $arrival}]
    } else {
        lappend problems "no port flop found for $sram"
    }
    set clock_mean [lindex [dict get $clock_figures $clock] 3]
    set clock_lead [expr {$clock_mean eq "" ? "" : $clock_mean - $arrival}]
    lappend sram_figures [list $sram $clock $arrival [llength $flops] $port_mean $lead $clock_lead]
    puts [format "clock_report: %s arrival %s ns, %d port flops, lead %s ns" $sram [json_number $arrival] [llength $flops] [json_number $lead]]
}

# Find SRAMs that no clock reaches
set clocked {}
foreach entry $sram_pins {
    dict set clocked [[[sta::sta_to_db_pin [lindex $entry 0]] getInst] getName] 1
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![dict exists $clocked [$inst getName]]} {
        lappend problems "no clock reaches [string map {\\ {}} [$inst getName]]"
    }
}
if {$worst_slew eq ""} {
    lappend problems "cannot read any clock pin slew"
}

# Write the session's figures
set file [open $output w]
puts $file "\{"
puts $file "  \"database\": [json_string $database],"
puts $file "  \"mode\": [json_string $mode],"
puts $file "  \"corner\": [json_string $corner],"
puts $file "  \"liberty\": \[[json_string $cell_view], [json_string $sram_view]\],"
puts $file "  \"parasitics\": [json_string $parasitics],"
puts $file "  \"worst_clock_pin_slew\": [json_number $worst_slew],"
puts $file "  \"worst_clock_pin_slew_pin\": [json_string $worst_slew_pin],"
set items {}
dict for {clock figures} $clock_figures {
    lassign $figures propagated count minimum mean maximum skew setup_skew hold_skew
    lassign [dict get $tree_figures $clock] buffers other_cells sinks unbuffered shallowest deepest widest
    lappend items "    \{\"name\": [json_string $clock], \"propagated\": [expr {$propagated ? "true" : "false"}], \"registers\": $count,\
\"min\": [json_number $minimum], \"mean\": [json_number $mean], \"max\": [json_number $maximum], \"skew\": [json_number $skew],\
\"sta_setup_skew\": [json_number $setup_skew], \"sta_hold_skew\": [json_number $hold_skew],\
\"tree_buffers\": $buffers, \"tree_other_cells\": $other_cells, \"tree_sinks\": $sinks, \"unbuffered_sinks\": $unbuffered,\
\"fewest_buffer_levels\": $shallowest, \"most_buffer_levels\": $deepest, \"largest_fanout\": $widest\}"
}
puts $file "  \"clocks\": \[\n[join $items ",\n"]\n  \],"
set items {}
foreach figures $sram_figures {
    lassign $figures name clock arrival count port_mean lead clock_lead
    lappend items "    \{\"name\": [json_string $name], \"clock\": [json_string $clock], \"arrival\": [json_number $arrival],\
\"port_flops\": $count, \"port_flop_mean\": [json_number $port_mean], \"lead\": [json_number $lead],\
\"clock_mean_lead\": [json_number $clock_lead]\}"
}
puts $file "  \"srams\": \[\n[join $items ",\n"]\n  \],"
puts $file "  \"problems\": \[[join [lmap problem $problems {json_string $problem}] ", "]\]"
puts $file "\}"
close $file
puts "clock_report: wrote $output"
