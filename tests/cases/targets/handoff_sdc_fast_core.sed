s/^create_clock -name core_clk -period 709.0000 /create_clock -name core_clk -period 700.0000 /
