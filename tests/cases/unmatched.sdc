set_input_delay -clock core_clk -max 100 [get_ports bcast_nothing*]
