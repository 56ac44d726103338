# Synthesis of the A1 RTL

# The flow's synthesis script runs here on A0's RTL and on A1's, up to the flattening. Units whose
# elaborated netlists are the same in both keep A0's mapping, and only the units that the patches
# change are mapped afresh. ABC maps a unit differently when names elsewhere in the design change,
# so a full remapping gave unchanged units another structure, and sign-off's equiv check then left
# registers in them undecided against A0's layout.

yosys -import

set script_file flow/synth.tcl
set a1_out $::env(FLOW_BUILD)
set a0_files $::env(A0_RTL_FILES)
set a1_files $::env(RTL_FILES)

# Split the flow's script after its elaboration and before its flattening
set script [read [open $script_file]]
set cuts {}
foreach mark {"# Map arrays of registers" "# Flatten and tie constants"} {
    set first [string first $mark $script]
    if {$first < 0 || [string first $mark $script [expr {$first + 1}]] >= 0} {
        puts "FAIL a1 synth: \"$mark\" must stand exactly once in $script_file"
        exit 1
    }
    lappend cuts $first
}
set elaborate_part [string range $script 0 [expr {[lindex $cuts 0] - 1}]]
set map_part [string range $script 0 [expr {[lindex $cuts 1] - 1}]]
set finish_part [string range $script [lindex $cuts 1] end]

# Map A0's RTL first, in a fresh session, so that its units come out as in the flow's synthesis
file mkdir $a1_out/a0_pass/reports
set ::env(FLOW_BUILD) $a1_out/a0_pass
set ::env(RTL_FILES) $a0_files
eval $map_part
design -save a0_mapped

# Map A1's RTL
design -reset
set ::env(FLOW_BUILD) $a1_out
set ::env(RTL_FILES) $a1_files
eval $map_part
design -save a1_mapped

# Write both elaborated netlists with private names numbered within each unit, and compare the units
foreach {pass files} [list a0 $a0_files a1 $a1_files] {
    design -reset
    set ::env(RTL_FILES) $files
    eval $elaborate_part
    yosys rename -enumerate
    write_rtlil $a1_out/${pass}_elaborated.il
}
set units_report $a1_out/reports/a1_units.txt
if {[catch {exec python3 eco/a1_units.py $a1_out/a0_elaborated.il $a1_out/a1_elaborated.il > $units_report} message]} {
    puts $message
    puts "FAIL a1 synth: the units of A0 and A1 could not be compared"
    exit 1
}

# Take each unchanged unit from A0's mapping
design -load a1_mapped
set changed {}
set units [open $units_report]
while {[gets $units line] >= 0} {
    if {![regexp {^(same|changed) (\S+)$} $line -> verdict module]} {
        continue
    }
    set pattern [string map {\[ \\\[ \] \\\] * \\* ? \\?} $module]
    select -assert-mod-count 1 $pattern
    if {$verdict eq "changed"} {
        lappend changed $module
        continue
    }
    delete $pattern
    design -copy-from a0_mapped $pattern
    select -assert-mod-count 1 $pattern
}
close $units
puts "a1 synth: units mapped afresh: [join $changed {, }]"

# Report the units as taken, then flatten and write the netlist as the flow does
set out $a1_out
tee -o $out/reports/synth_units.txt stat -liberty $stdcell_lib -liberty $sram_lib
eval $finish_part
