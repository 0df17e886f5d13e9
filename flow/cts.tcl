source [file join [file dirname [info script]] common.tcl]

open_checkpoint 7_placed.odb {SS FF}
use_repair_offsets
read_constraints
read_placement_budgets
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set block [ord::get_db_block]
set moved {}

# The clock muxes are placed wherever their other pins pull them, at the far edge in the
# partition, and every register then pays for the way there and back. Each cell on a clock
# port's net moves to the middle of the pins that it drives.
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [$inst isFixed] || [dict exists $moved [$inst getName]]} {
        continue
      }
      dict set moved [$inst getName] 1
      set x 0
      set y 0
      set count 0
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        foreach load [[$output getNet] getITerms] {
          if {[$load getInst] ne $inst} {
            lassign [$load getAvgXY] found load_x load_y
            incr x $load_x
            incr y $load_y
            incr count
          }
        }
      }
      if {$count > 0} {
        $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
        puts "clock root [$inst getName] on [get_name $clock] moved to its $count loads"
      }
    }
  }
}
detailed_placement

# clock gates to the tree's flavour
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {^(ICG\w+_ASAP7_75t_)(R|L)$} $name "\\1$clock_gate_flavour" twin]} {
    $inst swapMaster [[ord::get_db] findMaster $twin]
    incr swapped
  }
}
puts "$swapped clock gates to the $clock_gate_flavour flavour"

# The SRAM clock pins stay in the tree, which balances them with the registers. Joined to the
# nearest register leaf after the tree was built, they arrived up to 116 ps after the earliest
# register and drew some 16,000 hold buffers onto their inputs (runs R5 and R6).
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}[tool_options clock_tree_synthesis]

# Lane and transmit clocks cross the top straight into their partition, whose own tree starts at the
# pin. A buffer that the tree builder put on such a net only crowds the lane pins, so it is taken out.
proc pass_through_buffers {net} {
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[lsearch -exact [concat $::clock_buffers [list $::clock_root_buffer]] [$master getName]] < 0} {
      return none
    }
    set output ""
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal]} {
        set output [$pin getNet]
      }
    }
    if {$output eq "" || $output eq "NULL"} {
      return none
    }
    set below [pass_through_buffers $output]
    if {$below eq "none"} {
      return none
    }
    lappend buffers [$inst getName] {*}$below
  }
  return $buffers
}

set pass_through {}
set pass_through_nets {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set buffers [pass_through_buffers [[$block findBTerm [get_full_name $port]] getNet]]
    if {$buffers ne "none"} {
      lappend pass_through {*}$buffers
      lappend pass_through_nets [get_full_name $port]
    }
  }
}
if {[llength $pass_through]} {
  remove_buffers {*}$pass_through
  puts "removed [llength $pass_through] tree buffers from clocks that only reach partition pins"
}

# Such a net runs a few microns from its port to the partition pin beside the lane's data pins, where
# the tree's double-spaced rule would take three tracks.
foreach name $pass_through_nets {
  set net [[$block findBTerm $name] getNet]
  $net setNonDefaultRule NULL
}

source $flow_dir/scan_clock.tcl
build_scan_clock

refresh_timing {estimate_parasitics -placement}
report_stage cts_tree "clock tree built, before repair, SS and FF, wires estimated from placement"
report_cts -out_file $build_dir/reports/cts_builder.txt

# setup, then hold with a margin at both corners
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

refresh_timing {estimate_parasitics -placement}
report_stage cts "clock tree and repair, SS and FF, wires estimated from placement"
save_checkpoint 8_cts.odb
