# Constraints of one mode of cfe, as read

set mode $::env(VIEWS_MODE)
set database $::env(VIEWS_DB)
set spef $::env(VIEWS_SPEF)
set output $::env(VIEWS_MODE_SDC)

# Slow corner views
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

puts "mode_sdc: $mode mode, reading $database"
read_db $database
read_spef $spef

# Committed constraints of the mode
# The port budgets then name the register nearest the tree's mean arrival as their reference pin.
set ::clock_tree_built 1
read_sdc constraints/cfe_$mode.sdc
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $output
puts "mode_sdc: wrote $output"
