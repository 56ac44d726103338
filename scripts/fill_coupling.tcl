# Fill coupling sessions of cfe

set step $::env(FILL_STEP)
set database $::env(FILL_DB)
set out $::env(FILL_OUT)

# Read the database as sign-off does, which would first flatten a database with hierarchy through DEF
proc read_flat {database} {
    read_db $database
    if {[[ord::get_db] hasHierarchy]} {
        error "fill_coupling: $database keeps its hierarchy, which sign-off rewrites through DEF and this script does not"
    }
}

# Extract, with the GDS fill as special wires of VSS
if {$step eq "extract"} {
    read_flat $database
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]

    # Ground every fill shape, since OpenRCX counts coupling to a supply net as ground capacitance
    # and skips the database's own fill objects altogether.
    set shapes 0
    set objects 0
    if {$::env(FILL_SHAPES) ne "" || $::env(FILL_DB_OBJECTS)} {
        set ground [$block findNet VSS]
        if {$ground eq "NULL" || [$ground getSigType] ne "GROUND"} {
            error "fill_coupling: the database has no ground net VSS"
        }
        set wire [odb::dbSWire_create $ground ROUTED]
    }
    if {$::env(FILL_SHAPES) ne ""} {
        set layers {}
        set file [open $::env(FILL_SHAPES)]
        while {[gets $file line] >= 0} {
            if {[llength $line] != 5} { error "fill_coupling: cannot read the shape line \"$line\"" }
            lassign $line name x1 y1 x2 y2
            if {![dict exists $layers $name]} {
                set layer [$tech findLayer $name]
                if {$layer eq "NULL"} { error "fill_coupling: no layer $name in the technology" }
                dict set layers $name $layer
            }
            odb::dbSBox_create $wire [dict get $layers $name] \
                [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}] FILLWIRE
            incr shapes
        }
        close $file
    }

    # Copy the database's own fill the same way
    if {$::env(FILL_DB_OBJECTS)} {
        foreach fill [$block getFills] {
            set box [$fill getRect]
            odb::dbSBox_create $wire [$fill getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] FILLWIRE
            incr objects
        }
    }
    puts "fill_coupling: $shapes GDS fill shapes and $objects database fill shapes added to VSS"

    # Take sign-off's cut resistances and the kit's rules
    foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
        [$tech findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    write_spef $out
    puts "fill_coupling: wrote $out"
    exit 0
}

if {$step ne "time"} { error "fill_coupling: unknown step $step" }

# Views of the corner
set corner $::env(FILL_CORNER)
set sram_corner [dict get {slow_1p08V_125C slow_1p08V_125C fast_1p32V_m40C fast_1p32V_m55C} $corner]
suppress_message STA 1212
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram_corner.lib
read_flat $database
read_spef $::env(FILL_SPEF)

# Functional mode with the built tree, set up as sign-off does
set ::clock_tree_built 1
source constraints/cfe_func.sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Read the parasitics again, since the SDC asked for arrivals and the timer keeps each net's reduced model
read_spef $::env(FILL_SPEF)

# Write every endpoint's slack
set file [open $out w]
foreach side {max min} {
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
        puts $file [join [list slack $side [$end check_role] [format %.6f [expr {[$end slack] * 1e9}]] \
            [sta::get_full_name [$end pin]] [sta::get_full_name [get_property $end startpoint]]] \t]
    }
    puts $file [join [list worst $side [format %.6f [expr {[sta::worst_slack_cmd $side] * 1e9}]]] \t]
}
puts $file end
close $file
puts "fill_coupling: wrote $out"
