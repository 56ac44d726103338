# Functional mode of cfe

set core_period 7.211
set ring_period 38.46
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# Hold scan shift and the clock gates' test enable off in functional mode
set_case_analysis 0 [get_ports scan_en]
# Release resets through the synchronizers, which test mode bypasses
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] cfe_ports.sdc]
