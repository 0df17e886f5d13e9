source [file join [file dirname [info script]] common.tcl]

open_checkpoint 3_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en port"
}
set enable_net [$scan_enable getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $enable_net
}

proc excluded {name} {
  global scan_exclude
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# every flop becomes its scan twin of the same drive and flavour, synchronizers aside
set swapped 0
set kept {}
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF[HL]QNx[0-9]+_ASAP7_75t_} [[$inst getMaster] getName]]} {
    lappend flops $inst
  } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
    lappend kept "[$inst getName] [[$inst getMaster] getName]"
  }
}
foreach inst $flops {
  set name [$inst getName]
  if {[excluded $name]} {
    lappend kept "$name synchronizer"
    continue
  }
  regsub {^DFF([HL])QN} [[$inst getMaster] getName] {SDF\1} twin_name
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "no scan twin $twin_name for $name"
  }
  set scan_flop [odb::dbInst_create $block $twin ${name}__scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $enable_net
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}

set report [open $build_dir/reports/scan_swap.txt w]
puts $report "swapped $swapped"
puts $report "kept [llength $kept]"
foreach line $kept {
  puts $report "  $line"
}
close $report
puts "scan swap: $swapped flops swapped, [llength $kept] kept"

save_checkpoint 4_scan_swap.odb
