# Synthesis of cfe

yosys -import

set out $::env(FLOW_BUILD)
set lanes $::env(LANES)
set stdcell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
set period_ps [expr {int($::env(CORE_PERIOD_NS) * 1000)}]

# Keep the clock gates, the hold cell and the larger flop out of mapping, since the gates are only ever instantiated
set dont_use {}
foreach cell {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2} {
    lappend dont_use -dont_use $cell
}

# Read the cells as black boxes and the RTL
read_liberty -lib $stdcell_lib
read_liberty -lib $sram_lib
read_slang --keep-hierarchy --top cfe -G LANES=$lanes {*}$::env(RTL_FILES)
hierarchy -check -top cfe

# Map arrays of registers to word-wide flops before the coarse passes, without widening
# memory_share would otherwise merge the words of an array such as the equalizer's metrics into wider ones,
# whose flops then carry the names of other words, and the netlist no longer names its registers as the RTL does.
yosys proc
opt -fast
memory -nowiden -nomap
memory_map
opt_clean

# Run the coarse passes with the units kept apart
synth -top cfe -run :fine
opt -fast -full
memory_map
opt -full
techmap -map +/techmap.v -map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -fast -purge

# Name every flop after the register it holds
chformal -remove
yosys delete t:\$print
splitnets
yosys rename -wire t:*DFF*

# Map flops, then logic for delay
# ORFS's abc_area.script maps for delay with area recovery, and meets this period where its speed script does not
dfflibmap -liberty $stdcell_lib {*}$dont_use
opt
setundef -zero
set constr [open $out/abc.constr w]
puts $constr "set_driving_cell sg13g2_buf_4"
puts $constr "set_load 6.0"
close $constr
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $stdcell_lib {*}$dont_use -constr $out/abc.constr -D $period_ps
splitnets
opt_clean -purge

# Report each unit before flattening
tee -o $out/reports/synth_units.txt stat -liberty $stdcell_lib -liberty $sram_lib

# Flatten and tie constants
flatten
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
splitnets
opt_clean -purge

tee -o $out/reports/synth_check.txt check -assert -mapped
tee -o $out/reports/synth_stat.txt stat -liberty $stdcell_lib -liberty $sram_lib
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
