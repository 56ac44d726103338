# Scan shift mode of cfe

set core_period 40.0
set ring_period 40.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# Leave scan_en live, so that each switch between shift and capture is timed at the tester's clock.
# Hold test_mode at 1, since it is set before a test and held through it. It bypasses the reset
# synchronizers, so that the reset ports reach every flop directly.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] cfe_ports.sdc]
