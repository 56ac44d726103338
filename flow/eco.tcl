# Engineering change on the routed database of cfe: slew, capacitance and hold left after routing

# Each round reads the database and the extracted parasitics of the stage before it (ECO_INPUT, ECO_OUTPUT)
set eco_input $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)
set input_db $::env(FLOW_BUILD)/$eco_input.odb
set hold_round [expr {[info exists ::env(ECO_SETUP)] && !$::env(ECO_SETUP)}]
if {$hold_round} {
    set fast_corner_only 1
} else {
    set sdc_file constraints/cfe_flow.sdc
    set with_fast_corner 1
}
set ::clock_tree_built 1
source flow/load.tcl
if {!$hold_round} {
    set_propagated_clock [all_clocks]
}
set block [ord::get_db_block]
set reports $build/reports
hold_sram_edge_nets 1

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

# Open the incremental global route, which lays only the nets that it sees created or changed
remove_fillers
global_route -start_incremental

# Time the routed wires with the extraction corners of sign-off; a setup round times the slow corner with the
# input's metal fill made as the final stage makes it and grounded (flow/fill_view.sh), which sign-off's extraction
# leaves out, so that setup repair covers this layout's own cost of the fill
proc read_extracted {} {
    global build eco_input hold_round
    if {$hold_round} {
        read_spef $build/$eco_input.fast_1p32V_m40C.spef
        return
    }
    read_spef -corner slow $build/fill_view/$eco_input/all_fill.slow_1p08V_125C.spef
    read_spef -corner fast $build/$eco_input.fast_1p32V_m40C.spef
}
read_extracted

# Read the constraints after the extraction in every round, so that the port budgets count from the register nearest
# the extracted mean clock arrival, as in sign-off. Read before it, the reference of run r30's layout put scan_in[6]'s
# hold 0.045 ns above sign-off's reading. A setup round has read them once already with the database; this second
# reading sets the budgets again on the new reference.
read_sdc constraints/cfe_flow.sdc
set_propagated_clock [all_clocks]
report_step "routed, before the change"

# Find the nets that extraction left partly annotated, to route them again
# Extraction can miss a joint where one wire path ends on another's point, which leaves part of a net open to timing.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set partial {}
set section ""
foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (partially unannotated|unannotated) drivers} $line -> section]} {
        continue
    }
    # Driver pins stand one space in, their unannotated loads two
    if {$section ne "partially unannotated" || ![regexp {^ (\S+)$} $line -> name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set port [get_ports -quiet $name]
        if {$port eq ""} {
            error "eco: cannot read \"$name\" from the annotation report"
        }
        lappend partial [[sta::sta_to_db_port $port] getNet]
    } else {
        lappend partial [[sta::sta_to_db_pin $pin] getNet]
    }
}
puts "eco: [llength $partial] nets with partial parasitics: [lrange [lmap net $partial {$net getName}] 0 9]"
set before [cell_states]


# Upsize the clock buffers whose register pins see more than 0.15 ns of slew at the slow corner
# Sign-off holds clock-pin slew to 0.15 ns at the typical corner; holding the slow corner to it leaves a third in hand.
set upsized 0
set next_size [dict create sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16]
foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= 0.15} {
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

# Estimate every net from the global routes, then read the SPEF over the estimate, so that the nets which repair
# makes or changes are timed with estimated wires. With no estimate, repair timed them with no wire at all (EST-0027,
# "using wire load models"), and in run r18 each round's repair came back 0.7 to 1.2 ns worse once its nets were
# routed and extracted. Neither a placement estimate (EST-0104, inconsistent parasitics state) nor cells and nets
# made by the tie split before the estimate (EST-0005) let repair run inside the incremental route, so the split
# follows repair.
estimate_parasitics -global_routing
read_extracted

# Run a repair command; a repair that stops on an error leaves the round with the changes made so far, and the
# stage's own timing report and sign-off show what is left
proc try_repair {label args} {
    if {[catch {{*}$args} message]} {
        puts "eco: $label stopped: $message"
    }
}

# Repair slew and capacitance, then setup in functional mode, then hold at both corners
# Repair re-estimates from the global routes every net that it touches, and those estimates scatter about the
# extracted wires. In run r19 one repair read +0.101 ns while the path that it left at -0.36 ns kept every cell and
# wire. So each pass of setup repair is followed by the SPEF read again, which puts back the extracted wires on every
# net that has them, and the next pass starts from that view; only new nets keep their estimate.
# Setup is repaired to 0.1 ns of margin in the view with the fill grounded. The margin covers the change of the
# repaired nets from their estimate to their routed and extracted wires, the fill laid again around them, and the
# hold round after the setup rounds.
try_repair "repair_design" repair_design

# A hold round (ECO_SETUP=0) repairs hold alone at the fast corner, on the extraction of the last setup round.
# In run r30 the second setup round kept the first round's database as it was, without its hold repair, and a scan
# input was left at -0.012 ns of hold at the fast corner.
if {$hold_round} {
    set hold_start [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts "eco: hold round, worst hold slack [format %.3f $hold_start] ns"
    if {$hold_start >= 0.03 && [llength $partial] == 0} {
        puts "eco: hold is met with margin, so the round keeps $eco_input as it is"
        exec cp -L $input_db $build/$eco_output.odb
        exit
    }
} else {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
    set start_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
    for {set pass 1} {$pass <= 4} {incr pass} {
        try_repair "setup repair $pass" repair_timing -setup -setup_margin 0.1 -max_passes 3 -repair_tns 100
        read_extracted
        set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
        puts "eco: setup pass $pass, worst slack [format %.3f $worst] ns with the SPEF read again"
        if {$worst >= 0} {
            break
        }
    }
    # Keep the round's changes only where they gain setup in that view or a net must be routed again: in run r19 the
    # second round's passes read -0.364 to -0.458 ns from -0.356, and the round ended 0.26 ns worse once routed
    if {$worst <= $start_slack && [llength $partial] == 0} {
        puts "eco: setup passes end at [format %.3f $worst] ns from [format %.3f $start_slack], so the round keeps $eco_input as it is"
        exec cp -L $input_db $build/$eco_output.odb
        exit
    }
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
}
try_repair "hold repair" repair_timing -hold -hold_margin 0.03

# Give every spare cell on a partly annotated tie net a tie cell of its own, after repair, which leaves the split
# cells alone since spare cells and their tie nets are held
# The router joins such a net's branches in the middle of another branch's segment, where extraction sees no
# joint; a tie beside each cell leaves only short nets. Other partly annotated nets are routed again as they are.
# This runs inside the incremental global route, so that the route lays the new nets.
set split_ties 0
set new_ties {}
set rerouted {}
foreach net $partial {
    set driver [net_driver $net]
    set tie_master [[$driver getInst] getMaster]
    if {![string match sg13g2_tie* [$tie_master getName]]} {
        lappend rerouted $net
        continue
    }
    $net setDoNotTouch 0
    set loads [dict create]
    foreach iterm [$net getITerms] {
        if {$iterm ne $driver} {
            dict lappend loads [[$iterm getInst] getName] $iterm
        }
    }
    foreach inst_name [lrange [dict keys $loads] 1 end] {
        set inst [$block findInst $inst_name]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        set tie [odb::dbInst_create $block $tie_master "[$net getName]_split_$split_ties"]
        set branch [odb::dbNet_create $block "[$net getName]_split_${split_ties}_net"]
        lassign [$inst getLocation] x y
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        [$tie findITerm [[$driver getMTerm] getName]] connect $branch
        foreach iterm [dict get $loads $inst_name] {
            $iterm disconnect
            $iterm connect $branch
        }
        $inst setDoNotTouch $held
        lappend new_ties $tie $branch
        incr split_ties
    }
    $net setDoNotTouch 1
    lappend rerouted $net
}
# Connect the new ties' supply pins before holding them, since global_connect skips held cells
global_connect
foreach object $new_ties {
    $object setDoNotTouch 1
}
puts "eco: $split_ties tie cells added on partly annotated tie nets"

# Legalize with the unchanged cells locked, so that only new and resized cells move and few nets lose their wires
# Run r14's first round moved neighbours for 230 resized cells, and 3,215 rerouted nets took 0.7 ns back.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
if {[catch {detailed_placement} message]} {
    puts "eco: legalization with [llength $locked] cells locked failed ($message), so every cell may move"
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set locked {}
    detailed_placement
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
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
# Reconnect a pin of each partly annotated net, so that incremental global routing lays it again
# Spare cells and their tie nets are held from repair, so lift the hold for the reconnection.
foreach net $rerouted {
    set iterm [lindex [$net getITerms] 0]
    set inst [$iterm getInst]
    set held [list [$net isDoNotTouch] [$inst isDoNotTouch]]
    $net setDoNotTouch 0
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $net setDoNotTouch [lindex $held 0]
    $inst setDoNotTouch [lindex $held 1]
}
set touched [lsort -unique [concat $touched $partial]]
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [llength $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/${eco_output}_congestion.rpt

# Fill the rows again and route the touched nets, with the SRAM edge nets open to antenna diodes
hold_sram_edge_nets 0
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
set route_args [list -output_drc $reports/${eco_output}_drc.rpt -droute_end_iter 64 -or_seed 7 -verbose 1]
detailed_route {*}$route_args
# A net that one diode a round does not mend gets more diodes and a wider margin in each later round: in run r27
# net16129 kept a Metal3 ratio of 279 through three rounds of one diode each.
set rounds 0
while {[check_antennas] && $rounds < 5} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations [expr {$rounds + 1}] -ratio_margin [expr {10 + 10 * $rounds}]
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route {*}$route_args
    incr rounds
}
check_antennas -report_file $reports/${eco_output}_antennas.txt
write_db $build/$eco_output.odb
