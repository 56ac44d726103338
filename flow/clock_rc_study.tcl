# Clock wire resistance of the placement estimate, against the extraction of a routed stage of cfe
#
# Run by `make clock-rc-study` on a routed stage (RC_FIT_STAGE) and its slow-corner SPEF. The estimate before
# routing has no layers, so the clock tree is built and the SRAM leads are set on set_wire_rc -clock alone. For each
# resistance in CLOCK_RC_STUDY (kilohm per um), the script estimates the stage's clock nets from placement, then
# reads the SPEF, and reports how far each register's clock arrival at the slow corner lies from the extracted one:
# the mean error and the scatter about it. It fails when a register has no arrival.

set input_db $::env(FLOW_BUILD)/$::env(RC_FIT_STAGE).odb
set sdc_file constraints/cfe_flow.sdc
set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]

proc clock_arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL" || $path eq ""} {
        error "clock_rc_study: no clock arrival at [get_full_name $pin]"
    }
    return [expr {[$path arrival] * 1e9}]
}

# Register clock pins, and the SRAMs' clock pins apart
set pins {}
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "RM_IHPSG13_1P_256x32_c2_bm_bist"} {
        lappend srams [get_pins [$inst getName]/A_CLK]
    } elseif {[$inst findITerm CLK] ne "NULL" && [string match "sg13g2_*df*" $master]} {
        lappend pins [get_pins [$inst getName]/CLK]
    }
}
if {[llength $pins] < 1000 || [llength $srams] != 10} {
    error "clock_rc_study: [llength $pins] registers and [llength $srams] SRAMs found"
}

proc arrivals {label} {
    global pins srams
    # Bring the timing up to date before reading arrivals
    report_wns
    set values {}
    foreach pin $pins {
        lappend values [clock_arrival $pin]
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set sram_values {}
    foreach pin $srams {
        lappend sram_values [format %.3f [clock_arrival $pin]]
    }
    puts [format "%-28s registers %d, mean %.3f, min %.3f, max %.3f ns; SRAMs %s" $label [llength $values] $mean \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $sram_values]
    return $values
}

set estimates {}
foreach resistance $::env(CLOCK_RC_STUDY) {
    set_wire_rc -clock -resistance $resistance -capacitance [expr {1.76e-4 * 1.12}]
    estimate_parasitics -placement
    dict set estimates $resistance [arrivals "placement, $resistance kohm/um"]
}
read_spef $::env(FLOW_BUILD)/$::env(RC_FIT_STAGE).slow_1p08V_125C.spef
set extracted [arrivals "extracted"]

puts "\nClock arrival at the registers, slow corner: placement estimate less extraction, in ns"
puts [format "%-16s %10s %16s" "kohm/um" "mean" "scatter (rms)"]
dict for {resistance values} $estimates {
    set sum 0.0
    set squares 0.0
    foreach estimate $values routed $extracted {
        set error [expr {$estimate - $routed}]
        set sum [expr {$sum + $error}]
        set squares [expr {$squares + $error * $error}]
    }
    set count [llength $values]
    set mean [expr {$sum / $count}]
    puts [format "%-16s %10.3f %16.3f" $resistance $mean [expr {sqrt(max(0.0, $squares / $count - $mean * $mean))}]]
}
