# the clock of one confirm port register reaches it 60 ps late
set sink [get_pins u_confirm_port.data_q\[10\]\$_DFFE_PP_/CLK]
set driver [get_pins -of_objects [get_nets -of_objects $sink] -filter "direction == output"]
set_assigned_delay -net -from $driver -to $sink 60
