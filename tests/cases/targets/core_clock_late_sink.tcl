# one register clock pin in u_channel2 reached 200 ps late
foreach pin [all_registers -clock_pins -clock [get_clocks core_clk]] {
  if {[string match u_channel2/* [get_full_name $pin]] && ![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    set sink $pin
    break
  }
}
set driver [get_pins -of_objects [get_nets -of_objects $sink] -filter "direction == output"]
set_assigned_delay -net -from $driver -to $sink 200
