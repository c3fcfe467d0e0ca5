# Clock trees, then setup and hold repair at both corners
source [file join [file dirname [info script]] corners.tcl]

file mkdir $out/cts/reports
read_db $out/place/ncs.odb
read_constraints $::env(FLOW_SDC) $out/logs/cts_sdc.log
use_wire_rc
set_dont_use $dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A buffer behind each input port
# The flow's repairs left some command inputs driving logic and hold buffers
# straight from the pin. Clock inputs get none: they feed their trees' roots.
set port_buffer BUFx2_ASAP7_75t_L
buffer_ports -inputs -buffer_cell $port_buffer
detailed_placement
lassign [cell_counts] cells_placed buffers_placed

# Macro clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers, so they are taken off and hung on the register
# tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend macro_clocks [list $pin [[$pin getNet] getName]]
    $pin disconnect
  }
}

# Trees
# clk starts at its west pin and fab_clk has a small tree of its own. The
# upper layers carry the trunks.
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L}
set clock_max_skew 40
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -max_skew $clock_max_skew
report_cts -out_file $out/cts/reports/cts.rpt

# Macros on leaves of their own
# Each macro gets a clock buffer of its own beside its pin. A 25 fF macro
# clock pin at the end of a long leaf wire would be clocked tens of ps after
# the registers around it, and every macro input would need a string of hold
# buffers. The buffer is fed from the tree above the nearest leaf buffer, at
# the lowest level that clocks the macro a little ahead of the registers'
# mean, which the 218 ps read delay of the macro easily allows.
set macro_lead 10
set macro_index 0
set macro_buffers {}
foreach item $macro_clocks {
  lassign $item pin root
  lassign [pin_center $pin] x y
  set best {}
  foreach leaf [clock_leaves [$block findNet $root]] {
    set input [[[$leaf getFirstOutput] getInst] findITerm A]
    lassign [pin_center $input] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [$input getNet]]
    }
  }
  if {$best eq ""} {
    error "no leaf net of $root for [[$pin getInst] getName]"
  }
  lassign $best distance feed
  $pin connect $feed
  set name [[$pin getInst] getName]
  insert_buffer -buffer_cell $clock_root_buffer -load_pins [list $name/clk] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clkbuf_macro_$macro_index -net_name clknet_macro_$macro_index
  lappend macro_buffers [list $name [[$pin getNet] getFirstOutput]]
  incr macro_index
}
global_connect
detailed_placement
estimate_parasitics -placement

set registers {}
dict for {pin corners} [clock_sink_arrivals clk] {
  lassign [dict get $corners slow] time macro
  if {!$macro} {
    lappend registers $time
  }
}
set target [expr {[tcl::mathop::+ {*}$registers] / [llength $registers] - $macro_lead}]
foreach item $macro_buffers {
  lassign $item name output
  set input [[$output getInst] findITerm A]
  set choices {}
  while {1} {
    set arrival [clock_arrival clk $name/clk slow]
    lappend choices [list [expr {abs($arrival - $target)}] [$input getNet] $arrival]
    if {$arrival <= $target} {
      break
    }
    # Only nets that tree buffers drive; a clock gate's own output would
    # slow its whole branch.
    set driver [[[[$input getNet] getFirstOutput] getInst] findITerm A]
    set above [[[$driver getNet] getFirstOutput] getInst]
    if {![string match BUF* [[$above getMaster] getName]]} {
      break
    }
    $input disconnect
    $input connect [$driver getNet]
    estimate_parasitics -placement
  }
  lassign [lindex [lsort -real -index 0 $choices] 0] gap feed arrival
  if {[$input getNet] ne $feed} {
    $input disconnect
    $input connect $feed
    estimate_parasitics -placement
  }
  puts [format "flow: %s clocked from %s at %.1f ps (registers' mean %.1f ps)" $name [$feed getName] \
    $arrival [expr {$target + $macro_lead}]]
}

lassign [cell_counts] cells_tree buffers_tree
puts "flow: [expr {$cells_tree - $cells_placed}] cells added by the trees and the macros' clock buffers"

# Port budgets follow the tree
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC) $out/logs/cts_sdc_tree.log
estimate_parasitics -placement
report_clock_figures "after the tree"
timing_line "after the tree"

# Repair, hold with a margin at both corners
# A settings file may give cts_hold_margin (ps), or "none" to leave hold to
# the repair after global route, whose estimate is closer to the routes.
set hold_margin 10
if {[info exists cts_hold_margin]} {
  set hold_margin $cts_hold_margin
}
# A settings file may aim setup repair here elsewhere (cts_setup_margin, ps)
set stage_setup_margin $setup_margin
if {[info exists cts_setup_margin]} {
  set stage_setup_margin $cts_setup_margin
}
repair_timing -setup -setup_margin $stage_setup_margin
if {$hold_margin ne "none"} {
  repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_options]
}
detailed_placement
optimize_mirroring
file delete $out/cts/reports/placement.rpt
check_placement -verbose -report_file_name $out/cts/reports/placement.rpt

lassign [cell_counts] cells buffers
puts [format "flow: repair added %d cells, of which %d buffers, to %d cells in all" \
  [expr {$cells - $cells_tree}] [expr {$buffers - $buffers_tree}] $cells]

estimate_parasitics -placement
report_clock_figures "after repair"
timing_line "after repair"

global_connect
write_db $out/cts/ncs.odb
write_def $out/cts/ncs.def
