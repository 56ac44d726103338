# Read-back of the timing views of cfe

set views $::env(CHECK_VIEWS)
set mode $::env(CHECK_MODE)

# Liberty views, each in a library of its own
if {$mode eq "liberty"} {
    foreach corner {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C} {
        puts "read_views: reading cfe_$corner.lib"
        # Go on to the other views after a failed one, so that each failure is seen
        if {[catch {read_liberty $views/cfe_$corner.lib} message]} {
            puts "Error: cfe_$corner.lib: $message"
            continue
        }
        foreach port [get_lib_pins cfe_$corner/cfe/*] {
            puts "PORT $corner [get_name $port] [get_property $port direction] [get_property $port is_clock]"
        }
    }
    exit
}

# Mode constraints on the netlist, at the slow corner
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_verilog $views/cfe.v
link_design cfe
puts "read_views: reading cfe_$mode.sdc"
read_sdc $views/cfe_$mode.sdc
foreach clock [all_clocks] {
    puts "CLOCK $mode [get_name $clock] [get_property $clock period]"
}
puts "CELLS $mode [llength [get_cells *]]"
