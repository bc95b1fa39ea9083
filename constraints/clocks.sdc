# CLOCKS
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
create_clock -name tck -period 50.0 [get_ports tck]
