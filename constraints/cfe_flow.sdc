# Implementation constraints of cfe

set core_period 7.211
set ring_period 38.46
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# scan_en and test_mode stay free here, so that electrical repair buffers them as live nets
source [file join [file dirname [info script]] cfe_ports.sdc]
