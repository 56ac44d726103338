# Power grid of cfe

set input_db $::env(FLOW_BUILD)/2_2_scan.odb
source flow/load.tcl

# Supplies of the cells and SRAMs, the array supply on VDD too
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails, Metal5 east to west, TopMetal1 north to south as the block's pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -pitch 7.56 -offset 0 -followpins

# Centre each Metal5 strap between two rails and keep both nets on that phase (pitch 18 rows, nets 9 rows apart).
# A strap over a rail leaves the rail no via stack to TopMetal1, and pdngen then stops with PDN-0179.
add_pdn_stripe -grid core -layer Metal5 -width 2.2 -pitch 68.04 -spacing 31.82 -offset 20.79

# Keep both nets' TopMetal1 straps within every 60 um gap beside an SRAM, since channel repair cannot cross Metal5
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 50.4 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid: Metal5 straps across the Metal4 supply pins, close enough to reach both halves of VDD! and VDDARRAY!
define_pdn_grid -macro -name sram -cells RM_IHPSG13_1P_256x32_c2_bm_bist -orient {R0 MX R180 MY} -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 15.0 -offset 3.0 -spacing 5.3
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Every supply pin must reach the grid
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/2_floorplan.odb
