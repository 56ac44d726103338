# Database, views and parasitics for a flow stage

set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set_thread_count $::env(THREADS)

read_db $input_db

# Slow views alone up to placement, then the fast corner too, for hold
if {[info exists with_fast_corner]} {
    define_corners slow fast
    # The SRAM's fast view is characterized at -55 C, the cells' at -40 C
    foreach {corner cells sram} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
        read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cells.lib
        read_liberty -corner $corner $sram_dir/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram.lib
    }
} else {
    read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty $sram_dir/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
}

# Keep repair off the smallest buffer: chains of it built the slowest paths of run r12, 0.4 to 0.6 ns a stage
set_dont_use sg13g2_buf_1

# Wire parasitics from the platform's correlation, and the signal layers
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

if {[info exists sdc_file]} {
    read_sdc $sdc_file
}

# Hold or free the short nets from the SRAM edge buffers to the SRAM pins
# Held, timing repair leaves the buffers in place; free, diodes can join the nets.
proc hold_sram_edge_nets {held} {
    foreach net [[ord::get_db_block] getNets] {
        if {[string match "sram_edge_*" [$net getName]]} {
            $net setDoNotTouch $held
        }
    }
}
