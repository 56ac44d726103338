# Scan shift mode of cfe

set core_period 40.0
set ring_period 40.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# Shift through the scan muxes and open every clock gate
set_case_analysis 1 [get_ports scan_en]
# Bypass the reset synchronizers so that the reset ports reach every flop directly
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] cfe_ports.sdc]
