if {[catch {source [file join [file dirname [info script]] .. .. flow common.tcl]} error]} {
  puts "FAIL  flow settings could not be read: $error"
  exit 1
}

# inputs, any of which GATE_INPUTS="name=path ..." can replace
set reports $build_dir/reports
set inputs [dict create \
  def $build_dir/final.def \
  func_sdc constraints/${level}_func.sdc \
  shift_sdc constraints/${level}_shift.sdc \
  route_detail $reports/route_detail.txt \
  route_drc $reports/route_drc.rpt \
  final_ss $reports/final_ss.txt \
  final_ff $reports/final_ff.txt \
  pending signoff/pending]
set work_dir [expr {[info exists ::env(GATE_WORK_DIR)] ? $::env(GATE_WORK_DIR) : $reports}]
if {[info exists ::env(GATE_INPUTS)]} {
  foreach assignment $::env(GATE_INPUTS) {
    if {![regexp {^(\w+)=(.+)$} $assignment -> name path] || ![dict exists $inputs $name]} {
      puts "FAIL  input setting $assignment names no input of the gate"
      exit 1
    }
    dict set inputs $name $path
    puts "input $name = $path"
  }
}

set counts {pass 0 FAIL 0 open 0}
proc result {state message {items {}}} {
  global counts
  dict incr counts $state
  puts [format "%-4s  %s" $state $message]
  if {$state eq "pass"} {
    return
  }
  foreach item [lrange $items 0 9] {
    puts "      $item"
  }
  if {[llength $items] > 10} {
    puts "      and [expr {[llength $items] - 10}] more"
  }
}
proc check {ok message {items {}}} {
  result [expr {$ok ? "pass" : "FAIL"}] $message $items
}

# A check that stops with an error fails under its own name, and the others still run.
proc gate_step {name body} {
  if {[catch {uplevel 1 $body} error]} {
    result FAIL "$name could not run: [lindex [split $error \n] 0]"
  }
}

# The output of a command as text, with its error code and its result or error message. The command
# is built as a list and caught inside, because some tools run the body in a scope of their own and
# drop its error.
proc captured {command} {
  set ::captured_result ""
  set code [with_output_to_variable ::captured_text [list catch $command ::captured_result]]
  return [list $code $::captured_text $::captured_result]
}

proc input {name} {
  global inputs
  set path [dict get $inputs $name]
  if {![file readable $path]} {
    error "no $name file $path"
  }
  return $path
}

proc read_lines {name} {
  set source [open [input $name]]
  set lines [split [read $source] \n]
  close $source
  return $lines
}

# open items
# A row keyed route_gate/LEVEL/slack or route_gate/LEVEL/drc lets the gate pass on that miss and still
# print it. The keys hold no colon, so that the sign-off command leaves them to the project.
set pending {}
set used_rows {}
gate_step "open items" {
  if {[file exists [dict get $inputs pending]]} {
    foreach line [read_lines pending] {
      if {[regexp {^\s*(route_gate/\S+)\s*(.*)$} $line -> key reason]} {
        dict set pending $key [string trim $reason]
      }
    }
  }
}
proc judge {ok item message {items {}}} {
  global pending used_rows level
  set key route_gate/$level/$item
  if {$ok || ![dict exists $pending $key]} {
    check $ok $message $items
    return
  }
  dict set used_rows $key 1
  set reason [dict get $pending $key]
  if {[regexp -all {\S+} $reason] < 3} {
    result FAIL "$message, and the pending row $key gives no reason"
  } else {
    result open "$message (pending: $reason)" $items
  }
}

# layout
set loaded 0
gate_step "reading the layout" {
  read_physical_libraries
  read_libraries
  read_def [input def]
  set block [ord::get_db_block]
  set loaded 1
}
if {!$loaded} {
  result FAIL "no layout, so no check of constraints, macros, supplies or routing ran"
}

# The messages of reading a constraint file, parsed into objects not found and any others.
proc constraint_messages {mode file} {
  lassign [captured [list read_sdc $file]] code text error
  if {$code} {
    result FAIL "$mode constraints stop with an error: $error"
  }
  set missing {}
  set others {}
  foreach line [split $text \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {(\w+) '([^']*)' not found} $line -> kind name]} {
      lappend missing "$kind $name"
    } elseif {[regexp {STA-3793} $line]} {
      # case analysis that ends on a partition's clock pins, whose model has no gates to pass it
      puts "note  $line"
    } else {
      lappend others [string trim $line]
    }
  }
  set missing [lsort -unique $missing]
  check [expr {[llength $missing] == 0}] "$mode constraints: [llength $missing] objects not found in $file" $missing
  check [expr {[llength $others] == 0}] "$mode constraints: [llength $others] other messages while reading $file" $others
}

if {$loaded} {
  # functional constraints, as after the clock tree
  set ::clock_tree_built 1
  gate_step "functional constraints" {
    constraint_messages functional [input func_sdc]
  }

  gate_step "unconstrained endpoints" {
    lassign [captured {check_setup -unconstrained_endpoints -verbose}] code text error
    if {$code} {
      error $error
    }
    set count 0
    set endpoints {}
    set unparsed {}
    foreach line [split $text \n] {
      if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> found]} {
        incr count $found
      } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
        lappend endpoints $name
      } elseif {[string trim $line] ne ""} {
        lappend unparsed $line
      }
    }
    check [expr {[llength $unparsed] == 0}] "constraint check: [llength $unparsed] unparsed lines" $unparsed

    # An input port that drives nothing starts no path, and the structure check lists it as unread. A
    # partition's reset pin has no check in its timing view, because the partition times its resets
    # into their synchronizers itself.
    set unloaded {}
    set partition_pins {}
    set timed {}
    foreach name $endpoints {
      set term [$block findBTerm $name]
      set pin [$block findITerm $name]
      if {$term ne "NULL" && [$term getIoType] eq "INPUT" && [$term getNet] ne "NULL" \
        && [llength [[$term getNet] getITerms]] == 0} {
        lappend unloaded $name
      } elseif {$pin ne "NULL" && [[[$pin getInst] getMaster] isBlock] && [string match *rst_n* [[$pin getMTerm] getName]]} {
        lappend partition_pins $name
      } else {
        lappend timed $name
      }
    }
    if {[llength $unloaded]} {
      puts "note  input ports that drive nothing: [llength $unloaded] ([lrange [lsort -dictionary $unloaded] 0 9])"
    }
    if {[llength $partition_pins]} {
      puts "note  partition reset pins, timed inside the partition: [llength $partition_pins] ([lrange [lsort -dictionary $partition_pins] 0 9])"
    }
    set count [expr {$count - [llength $unloaded] - [llength $partition_pins]}]
    check [expr {$count == 0 && [llength $timed] == 0}] "unconstrained endpoints, functional mode: $count" \
      [lsort -dictionary $timed]
  }

  # The shift constraints go into a mode of their own, because read over the functional ones their
  # port delays would replace those and warn.
  gate_step "shift constraints" {
    set_mode shift
    constraint_messages shift [input shift_sdc]
  }

  # macros and partitions: fixed, on the site grid, inside the core, apart
  gate_step "macros" {
    set core [$block getCoreArea]
    # Macros stand where their pins meet the routing tracks, which is off the site grid, so only the
    # manufacturing grid is asked of them.
    set tech [ord::get_db_tech]
    set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
    set macros {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
      }
    }
    # A macro written FIXED to DEF can be read back FIRM, so every fixed status counts.
    set loose {}
    set off_grid {}
    set outside {}
    set overlaps {}
    foreach macro $macros {
      set name [$macro getName]
      set box [$macro getBBox]
      if {![$macro isFixed]} {
        lappend loose "$name [$macro getPlacementStatus]"
      }
      lassign [$macro getLocation] x y
      if {$x % $grid || $y % $grid} {
        lappend off_grid [format "%s at %.3f %.3f" $name [microns $x] [microns $y]]
      }
      if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend outside $name
      }
      foreach other $macros {
        set second [$other getBBox]
        if {[$other getName] > $name && [$box xMin] < [$second xMax] && [$second xMin] < [$box xMax]
            && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
          lappend overlaps "$name and [$other getName]"
        }
      }
    }
    puts "[llength $macros] macros and partitions"
    check [expr {[llength $loose] == 0}] "macros not fixed: [llength $loose]" $loose
    check [expr {[llength $off_grid] == 0}] "macros off the manufacturing grid: [llength $off_grid]" $off_grid
    check [expr {[llength $outside] == 0}] "macros outside the core: [llength $outside]" $outside
    check [expr {[llength $overlaps] == 0}] "overlapping macros: [llength $overlaps]" $overlaps
  }

  gate_step "placement check" {
    set placement_report $work_dir/gate_placement.json
    file delete -force $placement_report
    lassign [captured [list check_placement -verbose -report_file_name $placement_report]] code text error
    set faults {}
    set unparsed {}
    if {[file exists $placement_report]} {
      set source [open $placement_report]
      set category ""
      foreach line [split [read $source] \n] {
        if {[regexp {^"(\w+)": \{"description"} $line -> category]} {
          continue
        }
        if {[regexp {^\{"shape"} $line]} {
          set names [regexp -all -inline {"name": "[^"]*"} $line]
          lappend faults "$category: [join [lmap name $names {lindex [split $name \"] 3}] {, }]"
        } elseif {![regexp {^[\[\]{},\s]*$|^\{"\w+": \{"category": \{$} $line]} {
          lappend unparsed $line
        }
      }
      close $source
    }
    check [expr {[llength $unparsed] == 0}] "placement check report: [llength $unparsed] unparsed lines" $unparsed
    if {$code && [llength $faults] == 0} {
      lappend faults "no report: $error"
    }
    check [expr {!$code && [llength $faults] == 0}] "placement check: [llength $faults] faults" $faults
  }

  # supplies
  gate_step "supply pins" {
    set loose {}
    set pins 0
    foreach inst [$block getInsts] {
      foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
          continue
        }
        incr pins
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
          lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    check [expr {$pins > 0 && [llength $loose] == 0}] "supply pins off their supply net: [llength $loose] of $pins" $loose
  }

  gate_step "supply grid" {
    set supplies {}
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} {
        lappend supplies $net
      }
    }
    check [expr {[llength $supplies] >= 2}] "supply nets: [llength $supplies]"
    foreach net $supplies {
      set name [$net getName]
      set faults_file $work_dir/gate_grid_$name.rpt
      file delete -force $faults_file
      lassign [captured [list check_power_grid -net $name -error_file $faults_file]] code text error
      set faults {}
      if {[file exists $faults_file]} {
        set source [open $faults_file]
        foreach line [split [read $source] \n] {
          if {[string trim $line] ne ""} {
            lappend faults [string trim $line]
          }
        }
        close $source
      }
      if {$code && [llength $faults] == 0} {
        lappend faults $error
      }
      check [expr {!$code && [llength $faults] == 0}] "supply grid $name in one piece and fed from its pins: [llength $faults] faults" $faults
    }
  }

  # routing
  gate_step "unrouted nets" {
    set unrouted {}
    set routed 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
      }
      if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
      } else {
        incr routed
      }
    }
    check [expr {[llength $unrouted] == 0}] "unrouted nets of two or more pins: [llength $unrouted], $routed routed" $unrouted
  }

  # The router's own check of opens along each wire, by metal. It returns the count of faults.
  gate_step "opens" {
    if {![info exists ::env(GATE_OPEN_CHECK)] || $::env(GATE_OPEN_CHECK) eq ""} {
      error "no check of opens is set for the router in use"
    }
    lassign [captured $::env(GATE_OPEN_CHECK)] code text opens
    if {$code} {
      error $opens
    }
    if {![string is integer -strict $opens]} {
      error "the check of opens returned '$opens', not a count"
    }
    set lines {}
    foreach line [split $text \n] {
      if {[string trim $line] ne ""} {
        lappend lines [string trim $line]
      }
    }
    check [expr {$opens == 0}] "opens by metal: $opens" $lines
  }
}

# router violations, by the detailed router's own count and by its report
gate_step "router violations" {
  set stage_count ""
  foreach line [read_lines route_detail] {
    if {[regexp {^router violations left: (\d+)$} $line -> count]} {
      set stage_count $count
    }
  }
  if {$stage_count eq ""} {
    error "no count of router violations in [input route_detail]"
  }
  set listed 0
  set kinds {}
  set unparsed {}
  foreach line [read_lines route_drc] {
    if {[regexp {^violation type: (.+)$} $line -> kind]} {
      incr listed
      dict incr kinds [string trim $kind]
    } elseif {[regexp {^\s+(srcs|bbox|comment|congestion)\M} $line] || [string trim $line] eq ""} {
      continue
    } else {
      lappend unparsed $line
    }
  }
  check [expr {[llength $unparsed] == 0}] "router violation report: [llength $unparsed] unparsed lines" $unparsed
  set by_kind {}
  dict for {kind count} $kinds {
    lappend by_kind "$kind $count"
  }
  judge [expr {$stage_count == 0 && $listed == 0}] drc \
    "router violations: $stage_count left by the detailed route, $listed in [file tail [input route_drc]]" $by_kind
}

# slack on extracted parasitics, from the final reports, one corner a session
foreach corner {SS FF} {
  gate_step "[string tolower $corner] slack" {
    set name final_[string tolower $corner]
    set lines [read_lines $name]
    set title "$level, final, $corner corner, extracted wires"
    if {[lindex $lines 0] ne $title} {
      error "[input $name] begins '[lindex $lines 0]', not '$title'"
    }
    set rows {}
    set unparsed {}
    set table 0
    foreach line $lines {
      if {[regexp {^corner\s+check\s+WNS} $line]} {
        set table 1
      } elseif {$table && [string trim $line] eq ""} {
        break
      } elseif {$table} {
        if {[regexp {^(\w+)\s+(setup|hold)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(\d+)$} $line -> session side worst total failing]
            && $session eq [string tolower $corner]} {
          dict set rows $side [list $worst $total $failing]
        } else {
          lappend unparsed $line
        }
      }
    }
    check [expr {[llength $unparsed] == 0}] "$name: [llength $unparsed] unparsed lines in the slack table" $unparsed
    foreach side {setup hold} {
      if {![dict exists $rows $side]} {
        result FAIL "$name: no $side row in the slack table"
        continue
      }
      lassign [dict get $rows $side] worst total failing
      judge [expr {$worst >= 0 && $failing == 0}] slack \
        [format "%s %s slack: worst %.1f ps, total %.1f ps, %d failing endpoints" $corner $side $worst $total $failing]
    }
  }
}

# a row under which nothing fails has to go
dict for {key reason} $pending {
  if {[string match route_gate/$level/* $key] && ![dict exists $used_rows $key]} {
    result FAIL "pending row $key: nothing fails under it, so it has to be removed"
  }
}

puts "$level routed layout: [dict get $counts pass] passed, [dict get $counts FAIL] failed, [dict get $counts open] open"
exit [expr {[dict get $counts FAIL] ? 1 : 0}]
