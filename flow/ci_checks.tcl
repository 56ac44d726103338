# Constraint and supply checks of cfe for CI

set mode $::env(CI_MODE)
set input_db $::env(CI_DB)
source flow/load.tcl

# Read the mode's constraints between markers, so that CI can fail on any warning they raise
set constraints [expr {[info exists ::env(CI_SDC)] ? $::env(CI_SDC) : "constraints/cfe_$mode.sdc"}]
puts "ci: reading $constraints"
read_sdc $constraints
estimate_parasitics -placement
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
puts "ci: constraints checked"

# Report the mode's slack at the slow corner with ideal clocks
report_worst_slack -max
report_worst_slack -min
report_tns

# Every supply pin is on a supply net of its kind
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr unconnected
            if {$unconnected <= 5} {
                puts "FAIL supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$unconnected} {
    puts "FAIL supply: $unconnected supply pins unconnected"
    exit 1
}
puts "PASS supply: every supply pin is on its net"
check_power_grid -net VDD
check_power_grid -net VSS
puts "PASS grid: VDD and VSS reach every instance"
