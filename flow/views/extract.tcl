# Extracted parasitics of cfe at every corner

set database $::env(EXTRACT_DB)
set prefix $::env(EXTRACT_PREFIX)
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

puts "extract: reading $database"
read_db $database

# Restore the kit's cut resistances
# The platform's setRC.tcl leaves a tenth of them in the database, and the rules hold none.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract once with the nominal rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules
set raw ${prefix}nominal.spef.raw
write_spef $raw
if {[catch {exec grep -q -m1 {^\*D_NET} $raw}]} {
    error "extract: $raw holds no routed net"
}

# Scale the capacitance to each corner
# The kit's rules are nominal only, so the slow and fast corners take 1.12 and 0.88 of it, the spread of the kit's other rule sets.
foreach {corner scale} {slow_1p08V_125C 1.12 typ_1p20V_25C 1 fast_1p32V_m40C 0.88} {
    set spef $prefix$corner.spef
    set in [open $raw r]
    set out [open $spef.part w]
    set scaled 0
    while {!$scaled && [gets $in line] >= 0} {
        if {$line eq "*C_UNIT 1 PF"} {
            set line "*C_UNIT $scale PF"
            set scaled 1
        }
        puts $out $line
    }
    if {!$scaled} {
        error "extract: $raw has no line *C_UNIT 1 PF"
    }
    chan copy $in $out
    close $in
    close $out
    file rename -force $spef.part $spef
    puts "extract: wrote $spef, capacitance x $scale"
}
file delete $raw
