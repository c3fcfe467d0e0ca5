# Functional ECO on release 1.1's routed database: the ABORT patch of release 1.2
source [file join [file dirname [info script]] corners.tcl]

set reports $out/route/reports
file mkdir $reports $out/place
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints $::env(FLOW_REPORT_SDC) $out/logs/eco_apply_sdc.log
use_wire_rc
set_dont_use $dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(ECO_PATCH_TCL)

# Fill comes back in the finish stage, around the new cells
remove_fillers
global_route -start_incremental

# Registers by their RTL names
# A flop's instance name is the register's name, with its brackets escaped,
# and the synthesis suffix ($_DFF_P_ and the like) after it.
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*?)\$_} [string map {\\ {}} [$inst getName]] -> register]} {
    dict set registers $register $inst
  }
}
proc register {name} {
  global registers
  if {![dict exists $registers $name]} {
    error "no register $name in $::env(ECO_START)"
  }
  dict get $registers $name
}
proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  $bterm getNet
}

# Names of the new registers in the patched RTL's netlist
set handle [open $::env(ECO_SYNTH)]
set synth_text [read $handle]
close $handle
set new_registers {}
set new_list {u_seq.cap_cut u_seq.win_cut u_seq.ack_pushed}
foreach register $new_list {
  set pattern "\\\\[string map {. \\. [ \\[ ] \\]} $register](\\\$\\S*)\\s"
  if {![regexp $pattern $synth_text -> suffix]} {
    error "register $register not found in $::env(ECO_SYNTH)"
  }
  dict set new_registers $register $register$suffix
}

# Chains as release 1.1 stitched them
set handle [open $::env(ECO_CHAINS).order]
set order_lines [split [string trim [read $handle]] \n]
close $handle
set handle [open $::env(ECO_CHAINS).rpt]
set report_lines [split [string trimright [read $handle]] \n]
close $handle
set chain_clocks {}
foreach line $report_lines {
  if {[regexp {^(\d+)\s+(\S+)\s+\d+\s+(yes|no)\s} $line -> index clock]} {
    dict set chain_clocks $index $clock
  }
}
set chain_flops {}
foreach line $order_lines {
  lassign [split $line " "] index name
  dict lappend chain_flops $index $name
}
set plain_insts {}
foreach inst [$block getInsts] {
  dict set plain_insts [string map {\\ {}} [$inst getName]] $inst
}

# New scan flops
# Each goes in front of the flop nearest to u_seq.status_bad in one of the
# shortest chains on clk, so that the chains stay within a flop of each other,
# and takes that flop's scan enable. All are clocked from status_bad's leaf,
# beside which the placer puts them.
set scan_master [[ord::get_db] findMaster $scan_cell]
set anchor [register u_seq.status_bad]
lassign [$anchor getLocation] anchor_x anchor_y
set clock_net [pin_net $anchor CLK]
set enable_nets {}
set added {}
set insertions {}
foreach register $new_list {
  set shortest {}
  dict for {index flops} $chain_flops {
    if {[dict get $chain_clocks $index] ne "clk"} {
      continue
    }
    set length [llength $flops]
    if {$shortest eq "" || $length < $shortest} {
      set shortest $length
    }
  }
  set best {}
  dict for {index flops} $chain_flops {
    if {[dict get $chain_clocks $index] ne "clk" || [llength $flops] != $shortest} {
      continue
    }
    # never the first flop, which the chain report names
    foreach name [lrange $flops 1 end] {
      if {![dict exists $plain_insts $name]} {
        continue
      }
      lassign [[dict get $plain_insts $name] getLocation] x y
      set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $index $name]
      }
    }
  }
  if {$best eq ""} {
    error "no chain on clk to take $register"
  }
  lassign $best distance chain next_name
  set next [dict get $plain_insts $next_name]
  set flop_name [dict get $new_registers $register]
  set flop [odb::dbInst_create $block $scan_master $flop_name]
  [$flop findITerm CLK] connect $clock_net
  set enable_net [pin_net $next SE]
  lappend enable_nets $enable_net
  [$flop findITerm SE] connect $enable_net
  [$flop findITerm SI] connect [pin_net $next SI]
  set chain_net [odb::dbNet_create $block "eco1_[string map {. _} $register]_qn"]
  [$flop findITerm QN] connect $chain_net
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect $chain_net
  dict set registers $register $flop
  lappend added $flop

  set flops [dict get $chain_flops $chain]
  dict set chain_flops $chain [linsert $flops [lsearch -exact $flops $next_name] $flop_name]
  lappend insertions "$register in chain $chain before $next_name"
}

# What the patch reads and drives
# Register values come from QN, since every flop here is an SDFH or a
# DFFHQN. Each output replaces the D net of its register, and that net,
# release 1.1's next state, becomes the patch's input of the same name.
set inputs {}
set outputs {}
foreach {port register} {
  state_qn u_seq.state  kind_qn u_seq.kind  push_index_qn u_seq.push_index
  pass_qn u_seq.pass  win_passes_m1_qn u_seq.win_passes_m1
} {
  set width [expr {$port in {state_qn} ? 4 : ($port in {kind_qn push_index_qn} ? 3 : 2)}]
  for {set bit 0} {$bit < $width} {incr bit} {
    dict set inputs "$port\[$bit\]" [pin_net [register "$register\[$bit\]"] QN]
  }
}
foreach {port register} {
  push_result_qn u_seq.push_result  found_qn u_seq.found  status_bad_qn u_seq.status_bad
  cap_cut_qn u_seq.cap_cut  win_cut_qn u_seq.win_cut  ack_pushed_qn u_seq.ack_pushed
  cmd_avail_qn u_link.u_cmd_fifo.rd_valid  stretch_qn main_stretch[7]  hold_qn u_link.main_hold[7]
} {
  dict set inputs $port [pin_net [register $register] QN]
}
for {set bit 0} {$bit < 8} {incr bit} {
  dict set inputs "cmd_type_qn\[$bit\]" [pin_net [register "u_link.u_cmd_fifo.rd_data\[[expr {$bit + 24}]\]"] QN]
}
for {set bit 0} {$bit < 16} {incr bit} {
  dict set inputs "cmd_length_qn\[$bit\]" [pin_net [register "u_link.u_cmd_fifo.rd_data\[$bit\]"] QN]
}
# The synchronizers' outputs are the next states of the first stretch and
# hold registers behind them
dict set inputs main_sync_n [pin_net [register {main_stretch[0]}] D]
dict set inputs main_fifo_sync_n [pin_net [register {u_link.main_hold[0]}] D]
dict set inputs test_mode [port_net test_mode]
dict set inputs rpt_push_d [pin_net [register u_seq.rpt_push] D]

set replaced {}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend replaced "state_d\[$bit\]" "state_next\[$bit\]" "u_seq.state\[$bit\]"
}
lappend replaced \
  srch_start_d srch_start_next u_seq.srch_start \
  kind0_d kind0_next {u_seq.kind[0]} \
  kind2_d kind2_next {u_seq.kind[2]} \
  status_bad_d status_bad_next u_seq.status_bad \
  rpt_word0_d rpt_word0_next {u_seq.rpt_word[0]} \
  rpt_word1_d rpt_word1_next {u_seq.rpt_word[1]} \
  rpt_word24_d rpt_word24_next {u_seq.rpt_word[24]} \
  rpt_word25_d rpt_word25_next {u_seq.rpt_word[25]} \
  rpt_word26_d rpt_word26_next {u_seq.rpt_word[26]} \
  smp_ready_d smp_ready_next u_capture.smp_ready
foreach {input output register} $replaced {
  set flop [register $register]
  dict set inputs $input [pin_net $flop D]
  set net [odb::dbNet_create $block "eco1_$output"]
  [$flop findITerm D] disconnect
  [$flop findITerm D] connect $net
  dict set outputs $output $net
}
foreach {output register} {cap_cut_next u_seq.cap_cut win_cut_next u_seq.win_cut ack_pushed_next u_seq.ack_pushed} {
  set net [odb::dbNet_create $block "eco1_$output"]
  [[register $register] findITerm D] connect $net
  dict set outputs $output $net
}

# Patch cells
# Each cell starts at the middle of the cells that it shares nets with.
set inside {}
foreach cell $patch_cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "eco1_$name"]
  if {$inst eq "NULL"} {
    error "cannot create eco1_$name of $master"
  }
  foreach {pin connection} $pins {
    lassign [split $connection :] kind key
    if {$kind eq "net"} {
      if {![dict exists $inside $key]} {
        dict set inside $key [odb::dbNet_create $block "eco1_net$key"]
      }
      set net [dict get $inside $key]
    } elseif {[dict exists $inputs $key]} {
      set net [dict get $inputs $key]
    } elseif {[dict exists $outputs $key]} {
      set net [dict get $outputs $key]
    } else {
      error "patch port $key of eco1_$name is bound to no net"
    }
    [$inst findITerm $pin] connect $net
  }
  lappend added $inst
}
dict for {key net} $outputs {
  if {[llength [$net getITerms]] < 2} {
    error "patch output $key drives nothing or is driven by nothing"
  }
}
puts "flow: [llength $added] cells added, [llength $patch_cells] of them the patch's"

# Chain files with the new flops
set handle [open $out/place/scan_chains.order w]
dict for {index flops} $chain_flops {
  foreach name $flops {
    puts $handle "$index $name"
  }
}
close $handle
set handle [open $out/place/scan_chains.rpt w]
foreach line $report_lines {
  if {[regexp {^(\d+)(\s+)(\S+)(\s+)(\d+)(\s+)(yes|no)(\s+.*)$} $line -> index gap1 clock gap2 length gap3 inverts rest]} {
    set length [llength [dict get $chain_flops $index]]
    set inverts [expr {$length % 2 ? "yes" : "no"}]
    set line [format "%-6d %-8s %7d %-8s  %s" $index $clock $length $inverts [string trim $rest]]
  }
  puts $handle $line
}
close $handle
foreach line $insertions {
  puts "flow: $line"
}

# Placement
# Each new cell starts at the middle of the old cells that it shares a net
# with, and is legalized there with every old cell locked.
set new_names {}
foreach inst $added {
  dict set new_names [$inst getName] 1
}
set all_x {}
set all_y {}
foreach inst $added {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $net eq $clock_net || $net in $enable_nets} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {![dict exists $new_names [$neighbour getName]]} {
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs]} {
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    lappend all_x $x
    lappend all_y $y
  }
}
foreach inst $added {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    $inst setLocation [expr {round([tcl::mathop::+ {*}$all_x] / double([llength $all_x]))}] \
      [expr {round([tcl::mathop::+ {*}$all_y] / double([llength $all_y]))}]
  }
  $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
file delete $reports/eco_apply_placement.rpt
check_placement -verbose -report_file_name $reports/eco_apply_placement.rpt
global_connect
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}

# Routing of every net that a new cell touches
set rerouted {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getName] ni $rerouted} {
      lappend rerouted [$net getName]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
}
# The finish stage reads the congestion table of this log and the router's
# report, as it does after the full route
log_begin $out/logs/global_route_again.log
global_route -end_incremental -verbose
log_end
puts "flow: [llength $rerouted] nets to route, overflow [route_overflow $out/logs/global_route_again.log]"
log_begin $out/logs/eco_apply_route.log
detailed_route -output_drc $reports/drc.rpt -verbose 1
log_end
set violations [detailed_route_num_drvs]
puts "flow: $violations router violations"

# Setup margin
# The patch adds a gate to paths that had up to twice the margin that repair
# aims at. Those now under it get faster flavours of their cells, which keep
# each cell's footprint, place and wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/route/eco_apply.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/route/eco_apply.spef
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set before [worst_slack -max -corner slow]
repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -match_cell_footprint -skip_cell_moves
set swapped {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend swapped [list $name [dict get $masters $name] [[$inst getMaster] getName]]
  }
}
puts [format "flow: setup WNS at slow %.1f ps before the swaps, %.1f after; %d cells swapped" \
  $before [worst_slack -max -corner slow] [llength $swapped]]
write_db $out/route/ncs.odb

# Report
set report [open $reports/eco_apply.rpt w]
puts $report "Functional ECO of release 1.1's routed ncs ([file tail $::env(ECO_START)]): ABORT"
puts $report ""
puts $report "Cells added: [llength $added]"
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $report [format "  %-44s %-22s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts $report "Registers whose next state the patch gives: [expr {[llength $replaced] / 3}]"
foreach {input output register} $replaced {
  puts $report "  $register"
}
puts $report "Nets routed: [llength $rerouted]"
foreach name [lsort $rerouted] {
  puts $report "  $name"
}
puts $report "Cells swapped to a faster flavour: [llength $swapped]"
foreach item $swapped {
  puts $report [format "  %-44s %-22s to %s" {*}$item]
}
puts $report "Router: $violations violations"
close $report
if {$violations > 0} {
  error "detailed route left $violations violations, listed in $reports/drc.rpt"
}
