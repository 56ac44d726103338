# Scan enable paths in shift mode

set corner $::env(SCAN_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_corner [string map {m40C m55C} $corner]
read_db $::env(FLOW_BUILD)/6_final.odb
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
read_liberty $sram_dir/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram_corner.lib
if {![file exists $::env(SCAN_SPEF)]} {
    error "scan_enable: no parasitics $::env(SCAN_SPEF)"
}
read_spef $::env(SCAN_SPEF)
set ::env(SIGNOFF_MODE) shift
set ::env(SIGNOFF_CORNER) $corner

# Propagate the clocks before the constraints, so that the port budgets count from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SCAN_SDC)
set_propagated_clock [all_clocks]

# Take one path to each endpoint of scan_en, for setup and then for hold, and measure each before the next
# search, which frees the paths of the one before
set source [get_ports scan_en]
foreach {delay name} {max setup min hold} {
    set paths [find_timing_paths -from $source -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $paths]} {
        puts "FAIL scan_enable: no $name path from scan_en at $corner"
        exit 1
    }

    # Measure the tree to each endpoint, the longest for setup and the shortest for hold
    set tree($name) [expr {$name eq "setup" ? -1e9 : 1e9}]
    set worst($name) 1e9
    set worst_end($name) ""
    set ends($name) {}
    set gates($name) {}
    foreach path $paths {
        set points [get_property $path points]
        set start [lsearch -exact [lmap point $points {get_full_name [get_property $point pin]}] scan_en]
        if {$start < 0} {
            puts "FAIL scan_enable: a $name path at $corner does not pass the port scan_en"
            exit 1
        }
        set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points $start] arrival]}]
        set tree($name) [expr {$name eq "setup" ? max($tree($name), $delay) : min($tree($name), $delay)}]
        set endpoint [get_property $path endpoint]
        dict set ends($name) [get_full_name $endpoint] 1
        if {[string match sg13g2_slgcp* [get_property [get_cells -of_objects $endpoint] ref_name]]} {
            dict set gates($name) [get_full_name $endpoint] 1
        }
        if {[get_property $path slack] < $worst($name)} {
            set worst($name) [get_property $path slack]
            set worst_end($name) [get_full_name $endpoint]
        }
    }
}

# Require the clock gates' test enables among the endpoints
if {![dict size $gates(setup)]} {
    puts "FAIL scan_enable: no clock gate's test enable among the endpoints at $corner"
    exit 1
}

# Report the worst of each
report_checks -from $source -path_delay max -format full_clock_expanded
report_checks -from $source -path_delay min -format full_clock_expanded
puts [format "scan_enable: %s, %d endpoints, %d of them clock gates, tree %.3f to %.3f ns" $corner [dict size $ends(setup)] [dict size $gates(setup)] $tree(hold) $tree(setup)]
puts [format "scan_enable: %s, worst setup slack %.3f ns at %s" $corner $worst(setup) $worst_end(setup)]
puts [format "scan_enable: %s, worst hold slack %.3f ns at %s" $corner $worst(hold) $worst_end(hold)]
if {$worst(setup) < 0 || $worst(hold) < 0} {
    puts "FAIL scan_enable: $corner misses"
    exit 1
}
puts "PASS scan_enable: $corner"
