# Scan swap: plain flops become scan flops, synchronizers stay as they are
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_db $out/floorplan/2_pdn.odb
set block [ord::get_db_block]

set flops {}
set others 0
foreach inst [$block getInsts] {
  if {[kind $inst] eq "flop"} {
    if {[[$inst getMaster] getName] eq $flop_cell} {
      lappend flops $inst
    } else {
      incr others
    }
  }
}
lassign [synchronizer_stages $flops] first second
set keep [concat $first $second]

set report [open $out/floorplan/scan_swap.rpt w]
puts $report "# Flops left out of scan"
foreach inst $first {
  puts $report "[plain_name $inst] first stage ([domain $inst])"
}
foreach inst $second {
  puts $report "[plain_name $inst] second stage ([domain $inst])"
}

# A new instance under the old name, on the same nets; SI and SE are
# wired when the chains are stitched.
set scan_master [[ord::get_db] findMaster $scan_cell]
set swapped 0
foreach inst $flops {
  if {$inst in $keep} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  incr swapped
}
global_connect
check_supply_pins

puts $report "# $swapped flops swapped to $scan_cell, [llength $first] first and [llength $second] second synchronizer stages kept, $others other registers"
close $report
puts "flow: $swapped flops swapped to $scan_cell, [llength $first] first and [llength $second] second synchronizer stages kept, $others other registers"

write_db $out/floorplan/ncs.odb
write_def $out/floorplan/ncs.def
