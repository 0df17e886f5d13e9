# Writes the expected length and polarity of every scan chain of a level, one line each: chain, flops,
# 1 if the chain inverts end to end, and its clock. Chains passed through from a partition take their
# figures from the partition's own records.
lassign $argv level_dir partition_dir output netlist

# chain members as the stitcher recorded them, and the end inverter from its summary
proc read_chains {dir} {
  set chains {}
  set file [open $dir/scan_chains.txt]
  set chain ""
  while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+) (\S+) scan_in\[(\d+)\]$} $line -> chain clock port]} {
      if {$port != $chain} {
        error "$dir/scan_chains.txt: chain $chain starts at scan_in\[$port\]"
      }
      dict set chains $chain [dict create clock $clock flops 0 ended 0]
    } elseif {[regexp {^  scan_out\[(\d+)\]$} $line -> port]} {
      if {$chain eq "" || $port != $chain} {
        error "$dir/scan_chains.txt: scan_out\[$port\] ends chain '$chain'"
      }
      dict set chains $chain ended 1
      set chain ""
    } elseif {[regexp {^  \S} $line] && $chain ne ""} {
      dict with chains $chain {incr flops}
    } else {
      error "$dir/scan_chains.txt: line not understood: $line"
    }
  }
  close $file

  set file [open $dir/reports/scan_chains.txt]
  gets $file
  while {[gets $file line] >= 0} {
    if {[llength $line] != 4} {
      error "$dir/reports/scan_chains.txt: line not understood: $line"
    }
    lassign $line chain clock flops inverter
    if {$flops eq "-"} {
      dict set chains $chain [dict create clock $clock flops - inverter $inverter ended 1]
      continue
    }
    if {![dict exists $chains $chain] || [dict get $chains $chain flops] != $flops} {
      error "$dir: the summary gives chain $chain $flops flops, the record does not"
    }
    dict set chains $chain inverter $inverter
  }
  close $file

  dict for {chain fields} $chains {
    if {![dict get $fields ended] || ![dict exists $fields inverter]} {
      error "$dir: chain $chain is incomplete in the records"
    }
  }
  return $chains
}

set chains [read_chains $level_dir]
if {$partition_dir ne ""} {
  set partition [read_chains $partition_dir]
}

set numbers [lsort -integer [dict keys $chains]]
if {[lindex $numbers 0] != 0 || [lindex $numbers end] != [llength $numbers] - 1} {
  error "$level_dir: chains $numbers are not numbered from 0 without gaps"
}

set lines {}
foreach chain $numbers {
  set fields [dict get $chains $chain]
  set clock [dict get $fields clock]
  set flops [dict get $fields flops]
  set inverter [dict get $fields inverter]
  if {$flops eq "-"} {
    if {![regexp {^(\S+)/(\d+)$} $clock -> instance inner] || ![info exists partition]} {
      error "chain $chain passes through '$clock', and no partition records were given"
    }
    set inside [dict get $partition $inner]
    set clock $instance/[dict get $inside clock]
    set flops [dict get $inside flops]
    set inverter [expr {$inverter + [dict get $inside inverter]}]
  }
  # every scan flop drives its next one from QN, so each flop inverts once
  lappend lines "$chain $flops [expr {($flops + $inverter) % 2}] $clock"
}

# every scan flop of the level's own netlist is in one of its chains
if {$netlist ne ""} {
  set file [open $netlist]
  set scan_flops [regexp -all -line {^ +SDF[HL]x\S+ } [read $file]]
  close $file
  set chained 0
  dict for {chain fields} $chains {
    if {[dict get $fields flops] ne "-"} {
      incr chained [dict get $fields flops]
    }
  }
  if {$scan_flops != $chained} {
    error "$netlist has $scan_flops scan flops, and the chains hold $chained"
  }
}

file mkdir [file dirname $output]
set file [open $output w]
puts $file [join $lines \n]
close $file
puts "scan chains: [llength $lines] in $output"
