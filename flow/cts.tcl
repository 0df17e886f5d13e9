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

# A clock mux in the OA222 form takes its functional clock on two inputs, which the tree builder
# may drive from two leaves. Timing then reads the mux output's early edge from the earlier leaf and
# its late edge from the later one, although the output rises only once both inputs have risen: the
# top's mux of trial R17 had its inputs on two leaves, 43 ps apart between the early edge and the
# late one at SS, and every register behind it paid for the spread on both setup and hold. Where the
# level sets join_clock_mux_inputs, the inputs of a cell that one clock port reaches through tree
# buffers alone are joined on the leaf that arrives last, and the leaves left without loads are
# taken out.
proc tree_leaf_sinks {net buffers} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[lsearch -exact $buffers [$master getName]] >= 0} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend sinks {*}[tree_leaf_sinks [$pin getNet] $buffers]
        }
      }
    } elseif {![$master isBlock]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc join_clock_mux_inputs {} {
  set block [ord::get_db_block]
  set buffers [concat $::clock_buffers [list $::clock_root_buffer]]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set joined 0
  set removed 0
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      set by_inst {}
      foreach iterm [tree_leaf_sinks [[$block findBTerm [get_full_name $port]] getNet] $buffers] {
        dict lappend by_inst [[$iterm getInst] getName] $iterm
      }
      dict for {name iterms} $by_inst {
        if {[llength $iterms] < 2} {
          continue
        }
        set latest ""
        set latest_arrival ""
        foreach iterm $iterms {
          set pin [get_pins $name/[[$iterm getMTerm] getName]]
          set arrival [get_property $pin arrival_max_rise]
          if {$arrival eq ""} {
            continue
          }
          if {$latest eq "" || $arrival > $latest_arrival} {
            set latest $iterm
            set latest_arrival $arrival
          }
        }
        if {$latest eq ""} {
          continue
        }
        set net [$latest getNet]
        foreach iterm $iterms {
          if {$iterm eq $latest || [$iterm getNet] eq $net} {
            continue
          }
          set old [$iterm getNet]
          $iterm disconnect
          $iterm connect $net
          incr joined
          # take out the buffers that drove only this pin, up the tree
          while {[llength [$old getITerms]] == 1} {
            set driver [lindex [$old getITerms] 0]
            set inst [$driver getInst]
            if {![$driver isOutputSignal] || [llength [$old getBTerms]]
                || [lsearch -exact $buffers [[$inst getMaster] getName]] < 0} {
              break
            }
            set above ""
            foreach pin [$inst getITerms] {
              if {[$pin isInputSignal]} {
                set above [$pin getNet]
              }
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $old
            incr removed
            if {$above eq "" || $above eq "NULL"} {
              break
            }
            set old $above
          }
        }
        puts "clock mux $name: [llength $iterms] inputs on [get_name $clock] joined on [$net getName]"
      }
    }
  }
  unset_propagated_clock [all_clocks]
  puts "$joined clock mux inputs joined, $removed tree buffers taken out"
}

if {[info exists join_clock_mux_inputs] && $join_clock_mux_inputs} {
  join_clock_mux_inputs
}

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
