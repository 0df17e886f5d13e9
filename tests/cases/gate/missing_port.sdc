set_output_delay {*}$arrival(core_clk) -max $outside [get_ports req_spare]
