# Database, views and parasitics for a flow stage

set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set_thread_count $::env(THREADS)

read_db $input_db

# Slow views alone up to placement, then the fast corner too, for hold
# A hold round loads the fast views alone, since with both corners loaded the fast corner's hold read 0.045 ns
# above a session of its own on run r30's layout and hid a miss of 0.012 ns
if {[info exists fast_corner_only]} {
    read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    read_liberty $sram_dir/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
} elseif {[info exists with_fast_corner]} {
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

# Estimate wires with the kit's extraction rather than the platform's correlation
# On run r18's routed layout the platform's values put Metal5 at 0.086 fF/um where the kit's extraction reads 0.196,
# and each cut at 2 ohm against 20, so global routing's estimate read 0.14 ns of setup slack on a path that
# extracted to -1.48 ns. flow/rc_fit.py fits each net's extracted capacitance and resistance to its routed length by
# layer and its cuts: nominal 0.121, 0.166, 0.135 and 0.196 fF/um on Metal2 to Metal5, 0.44 ohm/um on each, 20 ohm a
# cut. Capacitance takes sign-off's corner factors, 1.12 slow and 0.88 fast. The placement estimate, which has no
# layers, takes 0.176 fF/um nominal, the fit's figure for nets over 100 um. Signal nets keep the platform's
# resistance, which is above the fit's 0.44 ohm/um even with a cut every 40 um. Clock nets take 0.6 ohm/um, the
# fit's figure with a cut every 125 um: on run r19's routed layout the platform's 2.49 ohm/um put the registers'
# clock arrivals 0.50 ns late on average and scattered them by 0.120 ns (rms) about the extracted ones, so the tree
# and the SRAM leads were built on skews that routing did not keep (the output SRAM's lead fell from 0.54 to 0.25 ns);
# 0.6 ohm/um gives 0.186 ns and 0.034 ns.
proc set_extracted_rc {corner scale} {
    set corner_args [expr {$corner eq "" ? {} : [list -corner $corner]}]
    foreach {layer nominal} {Metal2 1.21e-4 Metal3 1.66e-4 Metal4 1.35e-4 Metal5 1.96e-4} {
        set_layer_rc {*}$corner_args -layer $layer -resistance 4.4e-4 -capacitance [expr {$nominal * $scale}]
    }
    foreach via {Via1 Via2 Via3 Via4} {
        set_layer_rc {*}$corner_args -via $via -resistance 2.0e-2
    }
    set_wire_rc {*}$corner_args -signal -resistance 2.07259e-3 -capacitance [expr {1.76e-4 * $scale}]
    set_wire_rc {*}$corner_args -clock -resistance 6.0e-4 -capacitance [expr {1.76e-4 * $scale}]
}
if {[info exists fast_corner_only]} {
    set_extracted_rc "" 0.88
} elseif {[info exists with_fast_corner]} {
    set_extracted_rc slow 1.12
    set_extracted_rc fast 0.88
} else {
    set_extracted_rc "" 1.12
}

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

# Join each SRAM pin's diode, fixed across from the pin at placement, to the net on that pin now, the clock pins'
# only if asked, since the tree builder would take a diode on a clock net for a sink
# Returns the number of diodes joined and how many of them changed net. The SRAM edge nets must be free.
proc connect_sram_diodes {with_clocks} {
    set block [ord::get_db_block]
    set diodes 0
    set joined 0
    foreach inst [$block getInsts] {
        set pin [odb::dbStringProperty_find $inst sram_pin]
        if {$pin eq "NULL"} {
            continue
        }
        set sram [$block findInst [[odb::dbStringProperty_find $inst sram] getValue]]
        if {$sram eq "NULL"} {
            error "no SRAM for diode [$inst getName]"
        }
        if {!$with_clocks && [string match "*_CLK" [$pin getValue]]} {
            continue
        }
        set iterm [$sram findITerm [$pin getValue]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "no net on [$sram getName]/[$pin getValue] for diode [$inst getName]"
        }
        set net [$iterm getNet]
        set anode [$inst findITerm A]
        incr diodes
        if {[$anode getNet] ne $net} {
            if {[$anode getNet] ne "NULL"} {
                $anode disconnect
            }
            $anode connect $net
            incr joined
        }
    }
    if {$diodes == 0} {
        error "no SRAM pin diodes in the design"
    }
    return [list $diodes $joined]
}
