# Timing reports of a stage of cfe, in functional mode with the built tree

set stage $::env(REPORT_STAGE)
set input_db $::env(FLOW_BUILD)/$stage.odb
set sdc_file constraints/cfe_func.sdc
set with_fast_corner 1
set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]
set reports $build/reports
set parasitics $::env(REPORT_PARASITICS)
switch $parasitics {
    placement {
        estimate_parasitics -placement
    }
    global {
        estimate_parasitics -global_routing
    }
    extracted {
        read_spef -corner slow $build/$stage.slow_1p08V_125C.spef
        read_spef -corner fast $build/$stage.fast_1p32V_m40C.spef
    }
}
# Read the constraints again on these parasitics, so that the port budgets count from the register nearest the mean
# clock arrival on them, as sign-off counts them on its extraction
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set out $reports/${stage}_timing.txt
set file [open $out w]
puts $file "Stage $stage, functional mode, propagated clocks, parasitics from $parasitics"
close $file
report_wns >> $out
report_tns >> $out
report_worst_slack -max >> $out
report_worst_slack -min >> $out
report_clock_skew > $reports/${stage}_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format summary > $reports/${stage}_setup_summary.txt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew capacitance fanout} -format full_clock_expanded > $reports/${stage}_setup_paths.txt
report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 -format full_clock_expanded > $reports/${stage}_setup_100.txt
report_checks -path_delay min -group_path_count 30 -endpoint_path_count 1 -format summary > $reports/${stage}_hold_summary.txt
puts [exec cat $out $reports/${stage}_skew.txt]
puts [exec python3 flow/path_skew.py $reports/${stage}_setup_100.txt]
