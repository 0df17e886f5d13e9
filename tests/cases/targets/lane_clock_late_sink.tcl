# one register clock pin of rx_clk2 reached 200 ps late
foreach pin [all_registers -clock_pins -clock [get_clocks rx_clk2]] {
  if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    set sink $pin
    break
  }
}
set driver [get_pins -of_objects [get_nets -of_objects $sink] -filter "direction == output"]
set_assigned_delay -net -from $driver -to $sink 200
