# bit 2 of the read pointer of transmit FIFO 1 in u_channel1 delayed by 600 ps
foreach cell [get_cells -hier *read_gray_q*] {
  if {[string match {u_channel1/g_tx_lane\[1\].u_tx_lane_fifo.read_gray_q\[2\]*} [get_full_name $cell]]} {
    set launch $cell
  }
}
foreach pin [get_pins -of_objects $launch] {
  if {[get_property $pin direction] eq "output"} {
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      set_assigned_delay -net -from $pin -to $load 600
    }
  }
}
