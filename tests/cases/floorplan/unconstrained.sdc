# Clocks alone, which leave every port unconstrained

create_clock -name core_clk -period 7.211 [get_ports core_clk]
create_clock -name ring_clk -period 38.46 [get_ports ring_clk]
