# Parasitics of a routed stage of cfe, in a session that writes no database

set stage $::env(EXTRACT_STAGE)
set build $::env(FLOW_BUILD)
set_thread_count $::env(THREADS)
read_db $build/$stage.odb

# Take the technology LEF's cut resistances, as sign-off's extraction does, whatever an earlier session set
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract once with the kit's rules, then scale the capacitance as sign-off does: 1.12 slow, 1 typical, 0.88 fast
# Extraction drops the router's patches from the database in memory, so this session writes no database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $build/$stage.spef
set raw [open $build/$stage.spef]
set text [read $raw]
close $raw
if {![regexp -line {^\*C_UNIT 1 PF$} $text]} {
    error "extract: $stage.spef has no *C_UNIT 1 PF line to scale"
}
foreach {corner scale} {slow_1p08V_125C 1.12 typ_1p20V_25C 1 fast_1p32V_m40C 0.88} {
    set out [open $build/$stage.$corner.spef w]
    puts -nonewline $out [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
    close $out
}
file delete $build/$stage.spef
puts "extract: wrote $stage SPEF at three corners"
