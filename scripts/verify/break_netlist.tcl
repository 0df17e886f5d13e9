# a copy of a netlist with one planted fault, for the runs that must fail
lassign $argv mode netlist output

set file [open $netlist]
set text [read $file]
close $file

# the text of an instance from its name to the end of its connections
proc instance_span {text name} {
  set start [string first " \\$name " $text]
  if {$start < 0} {
    set start [string first " $name " $text]
  }
  if {$start < 0} {
    error "no instance $name in the netlist"
  }
  return [list $start [string first ");" $text $start]]
}

switch $mode {
  chain {
    # the next flop takes the bypassed flop's scan input, so the chain is one flop shorter
    lassign [lrange $argv 3 end] record chain position

    # chain members as the stitcher recorded them, without its escapes
    set file [open $record]
    set members {}
    set inside 0
    while {[gets $file line] >= 0} {
      if {[regexp {^chain (\d+) } $line -> number]} {
        set inside [expr {$number == $chain}]
      } elseif {$inside && [regexp {^  (\S+)$} $line -> name] && ![string match scan_out* $name]} {
        lappend members [string map {\\ {}} $name]
      }
    }
    close $file
    if {$position < 0 || $position + 1 >= [llength $members]} {
      error "chain $chain has [llength $members] flops, none to bypass at $position"
    }
    set bypassed [lindex $members $position]
    set next [lindex $members [expr {$position + 1}]]

    lassign [instance_span $text $bypassed] first last
    if {![regexp {\.SI\(([^)]+)\)} [string range $text $first $last] -> bypass_net]} {
      error "$bypassed has no scan input"
    }
    lassign [instance_span $text $next] first last
    set block [string range $text $first $last]
    if {![regsub {\.SI\([^)]+\)} $block ".SI($bypass_net)" block]} {
      error "$next has no scan input"
    }
    set text [string replace $text $first $last $block]
    puts "bypassed $bypassed of chain $chain: $next now takes $bypass_net"
  }
  reset {
    # every flop with an asynchronous reset whose name matches the pattern
    set pattern [lindex $argv 3]
    set count 0
    set start 0
    while {[regexp -start $start -indices {\n (DFFASRHQN\S+) (\S+) +\(} $text -> cell name]} {
      set name [string map {\\ {}} [string range $text {*}$name]]
      set last [string first ");" $text [lindex $cell 1]]
      if {[string match $pattern $name]} {
        set block [string range $text [lindex $cell 0] $last]
        if {![regsub {\.RESETN\([^)]+\)} $block ".RESETN()" block]} {
          error "$name has no connected reset"
        }
        set text [string replace $text [lindex $cell 0] $last $block]
        set last [expr {[lindex $cell 0] + [string length $block]}]
        puts "left the reset of $name unconnected"
        incr count
      }
      set start $last
    }
    if {$count == 0} {
      error "no flop with an asynchronous reset matches $pattern"
    }
  }
  default {
    error "usage: break_netlist.tcl chain NETLIST OUTPUT RECORD CHAIN POSITION, or reset NETLIST OUTPUT PATTERN"
  }
}

set file [open $output w]
puts -nonewline $file $text
close $file
