# Spare cells in a routed and finished database, for metal-only changes
source [file join [file dirname [info script]] corners.tcl]

set reports $out/route/reports
file mkdir $reports $out/place
read_db $::env(SPARE_START)

# A released start must be the release build's database: its DEF, written
# afresh, must have the committed checksum. A speed grade's start is built by
# the same make and has none, so SPARE_CHECKSUM is empty for it.
if {$::env(SPARE_CHECKSUM) ne ""} {
  write_def $out/route/start.def
  set handle [open $::env(SPARE_CHECKSUM)]
  set expected [lindex [read $handle] 0]
  close $handle
  set found [lindex [exec sha256sum $out/route/start.def] 0]
  if {$found ne $expected} {
    error "$::env(SPARE_START) is not the committed start: its DEF has sha256 $found, not $expected ($::env(SPARE_CHECKSUM))"
  }
  file delete $out/route/start.def
} else {
  puts "flow: the start has no committed checksum, so $::env(SPARE_START) is taken as it is"
}
set ::clock_tree_built 1
read_constraints $::env(FLOW_REPORT_SDC) $out/logs/spare_sdc.log
use_wire_rc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Plan
# Every control point lies within spare_reach (Manhattan) of a cluster's
# centre. Gates are SLVT, since a metal change cannot swap a flavour later;
# flops are the block's scan flop and ties its tie cells. The spare_ values
# below are release 1.3's, and a speed grade's settings can set them first.
proc spare_default {name value} {
  upvar #0 $name setting
  if {![info exists setting]} {
    set setting $value
  }
}
spare_default spare_reach 15.0
set centre_step 4.0
set free_window 4.32
set free_share_min 0.35
set tie_fanout 16
set gate_suffix _ASAP7_75t_SL
spare_default spare_base {
  INVx1 2 BUFx2 1 NAND2x1 1 NOR2x1 1 AND2x2 1 OR2x2 1 AO21x1 3 AO22x1 1 OA21x2 1 AOI21x1 1
  XOR2x1 1 XNOR2x1 1
}
spare_default spare_reserve {
  INVx1 11 BUFx2 1 NAND2x1 1 NOR2x1 2 AND2x2 8 OR2x2 1 AND3x1 2 OR3x1 2 AND4x1 7 AO21x1 2
  AO32x1 3 OA21x2 1 AO22x1 1 XOR2x1 1 XNOR2x1 1
}
# A cluster that reaches at most spare_lone_points control points takes the
# lone set in place of its base set. The lone set must keep an XOR2 and an
# XNOR2, which the tie-highs turn into an inverter and a buffer.
spare_default spare_lone_points 0
spare_default spare_lone {
  INVx1 1 NAND2x1 1 NOR2x1 1 AO21x1 1 OA21x2 1 AOI21x1 1 OAI21x1 1 XOR2x1 1 XNOR2x1 1
}
set points_per_base 100
set reserve_flops 3
# With spare_flop_per_gate at 1, a cluster carries flops for each clock and
# clock gate (or free-running leaf) whose control registers it reaches, beside
# registers of that group chosen so that each of them has one within the reach
# less a micron for legalization. At 0 (release 1.3 and the grade), one flop
# for each clock, beside the nearest register of that clock.
spare_default spare_flop_per_gate 0
set tie_high_cell TIEHIx1_ASAP7_75t_L
set tie_low_cell TIELOx1_ASAP7_75t_L
# Reserve sets stand beside the sequencer's state and the report framer's
# valid register, which is u_link.rpt_full from release 1.7 on.
spare_default spare_reserve_anchors {u_seq.state[0] u_link.rpt_valid}
set reserve_anchors $spare_reserve_anchors
set control_units {u_seq u_capture u_link main_stretch}
set decision_units {u_peak u_sss}
set decision_width 16

# Cost of a fix in front of a D pin at the slow corner: an and-or gate, and
# a leg to the spare and one back for each micron of distance
set fix_gate_ps 27.0
set fix_ps_per_um 2.0

# Fill comes back in the finish stage
remove_fillers
global_route -start_incremental

# Registers by their RTL names
set registers {}
set vectors {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*?)\$_} [string map {\\ {}} [$inst getName]] -> register]} {
    dict set registers $register $inst
    regsub -all {\[\d+\]} $register {[]} vector
    dict incr vectors $vector
  }
}
proc register {name} {
  global registers
  if {![dict exists $registers $name]} {
    error "no register $name in $::env(SPARE_START)"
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
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Control points
# Registers of the sequencer, capture and link (FIFO words aside) and the
# reset stretchers, the peak search's and secondary search's registers of at
# most 16 bits (their decisions, counters and flags, not metrics), and every
# clock gate, whose enable a fix may change.
set control {}
dict for {register inst} $registers {
  regsub -all {\[\d+\]} $register {[]} vector
  set unit [lindex [split $register .] 0]
  regsub {\[.*} $unit {} unit
  if {$unit in $control_units && ![string match *.store* $register]} {
    lappend control [list $register $inst]
  } elseif {$unit in $decision_units && [dict get $vectors $vector] <= $decision_width \
      && [regexp -all {\[\]} $vector] <= 1} {
    lappend control [list $register $inst]
  }
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend control [list [$inst getName] $inst]
  }
}
set points {}
foreach item $control {
  lassign [centre [lindex $item 1]] x y
  lappend points [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [lindex $item 0]]
}
puts "flow: [llength $points] control points"

# Free sites
# Cell area in bins of 1.08 um, with macros and their halos full, so that a
# cluster's centre lies where its cells find room.
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set bin 1.08
set columns [expr {int(ceil(($core_x1 - $core_x0) / $bin))}]
set rows [expr {int(ceil(($core_y1 - $core_y0) / $bin))}]
array set used {}
proc add_area {x0 y0 x1 y1} {
  global bin core_x0 core_y0 used columns rows
  set c0 [expr {max(0, int(floor(($x0 - $core_x0) / $bin)))}]
  set c1 [expr {min($columns - 1, int(floor(($x1 - $core_x0 - 1e-6) / $bin)))}]
  set r0 [expr {max(0, int(floor(($y0 - $core_y0) / $bin)))}]
  set r1 [expr {min($rows - 1, int(floor(($y1 - $core_y0 - 1e-6) / $bin)))}]
  for {set c $c0} {$c <= $c1} {incr c} {
    set bx0 [expr {$core_x0 + $c * $bin}]
    set overlap_x [expr {min($x1, $bx0 + $bin) - max($x0, $bx0)}]
    for {set r $r0} {$r <= $r1} {incr r} {
      set by0 [expr {$core_y0 + $r * $bin}]
      set overlap_y [expr {min($y1, $by0 + $bin) - max($y0, $by0)}]
      if {$overlap_x > 0 && $overlap_y > 0} {
        set key $c,$r
        if {![info exists used($key)]} {
          set used($key) 0.0
        }
        set used($key) [expr {$used($key) + $overlap_x * $overlap_y}]
      }
    }
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set y0 [expr {double([$box yMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  set y1 [expr {double([$box yMax]) / $dbu}]
  if {[[$inst getMaster] isBlock]} {
    add_area [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]
  } else {
    add_area $x0 $y0 $x1 $y1
  }
}
proc free_share {x y} {
  global free_window bin core_x0 core_y0 core_x1 core_y1 used
  set total 0.0
  set taken 0.0
  for {set bx [expr {$x - $free_window}]} {$bx < $x + $free_window - 1e-6} {set bx [expr {$bx + $bin}]} {
    for {set by [expr {$y - $free_window}]} {$by < $y + $free_window - 1e-6} {set by [expr {$by + $bin}]} {
      set total [expr {$total + $bin * $bin}]
      if {$bx < $core_x0 || $by < $core_y0 || $bx >= $core_x1 || $by >= $core_y1} {
        set taken [expr {$taken + $bin * $bin}]
        continue
      }
      set key [expr {int(floor(($bx - $core_x0) / $bin + 1e-6))}],[expr {int(floor(($by - $core_y0) / $bin + 1e-6))}]
      if {[info exists used($key)]} {
        set taken [expr {$taken + min($used($key), $bin * $bin)}]
      }
    }
  }
  expr {1.0 - $taken / $total}
}

# Cluster centres
# Greedy cover: each new centre, on a grid of candidates with enough free
# sites around them, reaches the most control points that no centre reaches
# yet.
set candidates {}
for {set x [expr {$core_x0 + $centre_step}]} {$x < $core_x1} {set x [expr {$x + $centre_step}]} {
  for {set y [expr {$core_y0 + $centre_step}]} {$y < $core_y1} {set y [expr {$y + $centre_step}]} {
    if {[free_share $x $y] >= $free_share_min} {
      lappend candidates [list $x $y]
    }
  }
}
puts "flow: [llength $candidates] candidate centres with [expr {round(100 * $free_share_min)}]% or more free"
set uncovered {}
for {set i 0} {$i < [llength $points]} {incr i} {
  lappend uncovered $i
}
set clusters {}
while {[llength $uncovered]} {
  set best {}
  set best_count 0
  foreach candidate $candidates {
    lassign $candidate cx cy
    set reached {}
    foreach i $uncovered {
      lassign [lindex $points $i] px py
      if {abs($px - $cx) + abs($py - $cy) <= $spare_reach} {
        lappend reached $i
      }
    }
    if {[llength $reached] > $best_count} {
      set best [list $cx $cy $reached]
      set best_count [llength $reached]
    }
  }
  if {$best_count == 0} {
    set names {}
    foreach i $uncovered {
      lappend names [lindex $points $i 2]
    }
    error "no candidate centre within $spare_reach um of [join $names {, }]"
  }
  lassign $best cx cy reached
  lappend clusters [list $cx $cy $reached]
  set uncovered [lmap i $uncovered {if {$i in $reached} continue; set i}]
}
puts "flow: [llength $clusters] clusters"

# Clock of each register, by its chain
set handle [open $::env(SPARE_CHAINS).order]
set order_lines [split [string trim [read $handle]] \n]
close $handle
set handle [open $::env(SPARE_CHAINS).rpt]
set report_lines [split [string trimright [read $handle]] \n]
close $handle
set chain_clocks {}
foreach line $report_lines {
  if {[regexp {^(\d+)\s+(\S+)\s+\d+\s+(yes|no)\s} $line -> index clock]} {
    dict set chain_clocks $index $clock
  }
}
set chain_flops {}
set flop_clock {}
foreach line $order_lines {
  lassign [split $line " "] index name
  dict lappend chain_flops $index $name
  dict set flop_clock $name [dict get $chain_clocks $index]
}
set plain_insts {}
foreach inst [$block getInsts] {
  dict set plain_insts [string map {\\ {}} [$inst getName]] $inst
}

# A leaf is gated when a clock gate stands between it and the port
proc gated {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return 1
    }
    set input {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return 0
    }
    set net $input
  }
  error "clock tree deeper than 32 above [$net getName]"
}

# Clock port and first clock gate above a clock net: {port gate}, the gate
# empty for a free-running leaf
proc clock_source {net} {
  set gate {}
  for {set depth 0} {$depth < 32} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [list [[lindex $ports 0] getName] $gate]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      if {$gate eq ""} {
        set gate [$driver getName]
      }
      set net [pin_net $driver CLK]
      continue
    }
    set input {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return {}
    }
    set net $input
  }
  error "clock tree deeper than 32 above [$net getName]"
}
# The free-running register of a clock nearest a place, within the reach
proc free_register_near {clock x y} {
  global flop_clock plain_insts dbu spare_reach
  set best {}
  dict for {name own} $flop_clock {
    if {$own ne $clock || ![dict exists $plain_insts $name]} {
      continue
    }
    set inst [dict get $plain_insts $name]
    lassign [centre $inst] ix iy
    set distance [expr {abs(double($ix) / $dbu - $x) + abs(double($iy) / $dbu - $y)}]
    if {$distance > $spare_reach || ($best ne "" && $distance >= [lindex $best 0])} {
      continue
    }
    if {[lindex [clock_source [[$inst findITerm CLK] getNet]] 1] eq ""} {
      set best [list $distance $inst]
    }
  }
  return [lindex $best 1]
}

# Contents
# Each cluster has the base set; the clusters nearest the sequencer's state
# register and the link's report flag each take a reserve set as well.
set reserve_count {}
set reserve_anchor {}
for {set i 0} {$i < [llength $clusters]} {incr i} {
  dict set reserve_anchor $i {}
}
foreach anchor $reserve_anchors {
  lassign [centre [register $anchor]] ax ay
  set ax [expr {double($ax) / $dbu}]
  set ay [expr {double($ay) / $dbu}]
  set nearest -1
  set nearest_distance {}
  set index 0
  foreach cluster $clusters {
    lassign $cluster cx cy
    set distance [expr {abs($ax - $cx) + abs($ay - $cy)}]
    if {$nearest_distance eq "" || $distance < $nearest_distance} {
      set nearest $index
      set nearest_distance $distance
    }
    incr index
  }
  dict incr reserve_count $nearest
  dict lappend reserve_anchor $nearest $anchor
}

set scan_master [[ord::get_db] findMaster $scan_cell]
set added {}
set ties {}
set spare_flops {}
set cluster_lines {}
set cluster_gates {}
set index 0
foreach cluster $clusters {
  lassign $cluster cx cy reached
  set tag [format c%02d $index]
  set reserves [expr {[dict exists $reserve_count $index] ? [dict get $reserve_count $index] : 0}]
  set bases [expr {1 + [llength $reached] / $points_per_base}]
  set lone [expr {[llength $reached] <= $spare_lone_points}]
  set contents {}
  if {$lone} {
    set bases 0
    lappend contents {*}$spare_lone
  }
  for {set r 0} {$r < $bases} {incr r} {
    lappend contents {*}$spare_base
  }
  for {set r 0} {$r < $reserves} {incr r} {
    lappend contents {*}$spare_reserve
  }
  set gates {}
  foreach {function count} $contents {
    for {set n 0} {$n < $count} {incr n} {
      lappend gates $function
    }
  }
  set members {}
  set serial {}
  foreach function $gates {
    set master [[ord::get_db] findMaster $function$gate_suffix]
    if {$master eq "NULL"} {
      error "no cell $function$gate_suffix"
    }
    dict incr serial $function
    set inst [odb::dbInst_create $block $master "spare_${tag}_[string tolower $function]_[dict get $serial $function]"]
    lappend members $inst
  }
  dict set cluster_gates $index $members

  # Flops: one on each clock that the cluster's control registers use, beside
  # the nearest of them and on its leaf, so that a fix in a gated unit stays
  # under its gate; one on clk's nearest free-running leaf where the cluster
  # reaches clock gates alone; and three with each reserve set on free-running
  # leaves of its anchor register's clock, since the sequencer's and the link's
  # clocks have no gate
  set nearest_on {}
  foreach i $reached {
    lassign [lindex $points $i] px py name
    if {![dict exists $registers $name]} {
      continue
    }
    set inst [dict get $registers $name]
    set flop_name [string map {\\ {}} [$inst getName]]
    if {![dict exists $flop_clock $flop_name]} {
      continue
    }
    set clock [dict get $flop_clock $flop_name]
    set distance [expr {abs($px - $cx) + abs($py - $cy)}]
    if {![dict exists $nearest_on $clock] || $distance < [lindex [dict get $nearest_on $clock] 0]} {
      dict set nearest_on $clock [list $distance $inst]
    }
  }
  set flop_list {}
  if {!$spare_flop_per_gate} {
    foreach clock [lsort [dict keys $nearest_on]] {
      lappend flop_list [list $clock [lindex [dict get $nearest_on $clock] 1]]
    }
  } else {
    # Groups by clock and gate; in each, flops beside the registers that
    # cover the most registers not yet covered, the one nearest the centre
    # first among equals
    set groups {}
    foreach i $reached {
      lassign [lindex $points $i] px py name
      if {![dict exists $registers $name]} {
        continue
      }
      set inst [dict get $registers $name]
      set flop_name [string map {\\ {}} [$inst getName]]
      if {![dict exists $flop_clock $flop_name]} {
        continue
      }
      set gate [lindex [clock_source [pin_net $inst CLK]] 1]
      set key [list [dict get $flop_clock $flop_name] [expr {$gate eq "" ? "free" : $gate}]]
      dict lappend groups $key [list $px $py $inst [expr {abs($px - $cx) + abs($py - $cy)}]]
    }
    set cover [expr {$spare_reach - 1.0}]
    foreach key [lsort [dict keys $groups]] {
      set group [lsort -real -index 3 [dict get $groups $key]]
      set open [lsearch -all $group *]
      while {[llength $open]} {
        set best {}
        foreach candidate $group {
          lassign $candidate x y
          set covered {}
          foreach j $open {
            lassign [lindex $group $j] qx qy
            if {abs($qx - $x) + abs($qy - $y) <= $cover} {
              lappend covered $j
            }
          }
          if {$best eq "" || [llength $covered] > [llength [lindex $best 1]]} {
            set best [list [lindex $candidate 2] $covered]
          }
        }
        lappend flop_list [list [lindex $key 0] [lindex $best 0]]
        set open [lmap j $open {expr {$j in [lindex $best 1] ? [continue] : $j}}]
      }
    }
  }
  if {![llength $flop_list]} {
    if {!$spare_flop_per_gate} {
      lappend flop_list {clk free}
    } else {
      # A cluster of clock gates alone takes a flop only beside a
      # free-running register of clk within the reach
      set near [free_register_near clk $cx $cy]
      if {$near ne ""} {
        lappend flop_list [list clk $near]
      }
    }
  }
  foreach anchor [dict get $reserve_anchor $index] {
    set clock [dict get $flop_clock [string map {\\ {}} [[register $anchor] getName]]]
    for {set r 0} {$r < $reserve_flops} {incr r} {
      lappend flop_list [list $clock free]
    }
  }
  set n 0
  foreach item $flop_list {
    lassign $item clock neighbour
    incr n
    set flop [odb::dbInst_create $block $scan_master "spare_${tag}_flop_$n"]
    lappend members $flop
    lappend spare_flops [list $flop $clock $cx $cy $neighbour]
  }

  # Ties
  # Two tie-highs take input B of the cluster's first XOR2 and XNOR2, which
  # then serve as an inverter and a buffer; every other input but the clock
  # is tied low. A fix that needs a constant takes a pin onto one of these
  # nets in metal.
  set high_pins {}
  foreach function {xor2x1 xnor2x1} {
    set gate [$block findInst "spare_${tag}_${function}_1"]
    if {$gate eq "NULL"} {
      error "cluster $tag has no $function"
    }
    lappend high_pins [$gate findITerm B]
  }
  set inputs {}
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && $iterm ni $high_pins} {
        lappend inputs $iterm
      }
    }
  }
  set tie_count [expr {int(ceil([llength $inputs] / double($tie_fanout)))}]
  for {set t 0} {$t < $tie_count} {incr t} {
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_low_cell] "spare_${tag}_tielo_[expr {$t + 1}]"]
    set net [odb::dbNet_create $block "spare_${tag}_lo_[expr {$t + 1}]"]
    [$tie findITerm L] connect $net
    foreach iterm [lrange $inputs [expr {$t * $tie_fanout}] [expr {($t + 1) * $tie_fanout - 1}]] {
      $iterm connect $net
    }
    lappend members $tie
    lappend ties $net
  }
  set t 0
  foreach iterm $high_pins {
    incr t
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_high_cell] "spare_${tag}_tiehi_$t"]
    set net [odb::dbNet_create $block "spare_${tag}_hi_$t"]
    [$tie findITerm H] connect $net
    $iterm connect $net
    lappend members $tie
    lappend ties $net
  }

  # Cells start on a small grid around the centre
  set columns_here 8
  set k 0
  foreach inst $members {
    set x [expr {$cx + (($k % $columns_here) - $columns_here / 2) * 0.864}]
    set y [expr {$cy + (($k / $columns_here) - [llength $members] / (2 * $columns_here)) * 0.27}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    incr k
  }
  lappend added {*}$members
  lappend cluster_lines [list $tag $cx $cy [llength $reached] $bases $lone $reserves [llength $gates] [llength $flop_list] $tie_count]
  incr index
}

# Spare flops on the clock
# Each is clocked from the start, since the tree cannot change in metal, and
# sits beside the register whose leaf it takes, so the leaf grows by little.
# Data, scan data and scan enable are tied low, so a spare holds 0 in every
# mode and no chain changes; a fix that uses one joins it to a chain in metal.
set gating {}
set touched {}
set insertions {}
set flop_places {}
dict for {name clock} $flop_clock {
  if {[dict exists $plain_insts $name]} {
    set inst [dict get $plain_insts $name]
    lassign [centre $inst] x y
    dict lappend flop_places $clock [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $inst]
  }
}
foreach item $spare_flops {
  lassign $item flop clock cx cy neighbour
  if {$neighbour eq "free"} {
    set best {}
    foreach place [dict get $flop_places $clock] {
      lassign $place x y inst
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$best ne "" && $distance >= [lindex $best 0]} {
        continue
      }
      set leaf [[$inst findITerm CLK] getNet]
      if {![dict exists $gating [$leaf getName]]} {
        dict set gating [$leaf getName] [gated $leaf]
      }
      if {![dict get $gating [$leaf getName]]} {
        set best [list $distance $inst]
      }
    }
    set neighbour [lindex $best 1]
  }
  lassign [centre $neighbour] x y
  set distance [expr {abs(double($x) / $dbu - $cx) + abs(double($y) / $dbu - $cy)}]
  set leaf [pin_net $neighbour CLK]
  [$flop findITerm CLK] connect $leaf
  $flop setLocation {*}[$neighbour getLocation]
  lappend touched $leaf
  lappend insertions [format "%-18s %-8s beside %-50s (%5.1f um from the centre) leaf %s%s" \
    [$flop getName] $clock [string map {\\ {}} [$neighbour getName]] $distance [$leaf getName] \
    [expr {[gated $leaf] ? " (gated)" : ""}]]
}
lappend touched {*}$ties

# Placement
# Spares are legalized with every start cell locked.
set new_names {}
foreach inst $added {
  dict set new_names [$inst getName] 1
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
file delete $reports/spare_placement.rpt
check_placement -verbose -report_file_name $reports/spare_placement.rpt
global_connect
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}

# Reach after legalization: each control point to the nearest spare gate
set gate_places {}
foreach inst $added {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    lassign [centre $inst] x y
    lappend gate_places [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
set farthest {0 {}}
foreach point $points {
  lassign $point px py name
  set nearest {}
  foreach place $gate_places {
    lassign $place x y
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > [lindex $farthest 0]} {
    set farthest [list $nearest $name]
  }
}
puts [format "flow: farthest control point %.1f um from a spare gate (%s)" {*}$farthest]

# Routing of the tie nets and of the nets that the spare flops joined
set rerouted {}
foreach net $touched {
  if {[$net getName] ni $rerouted} {
    lappend rerouted [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
log_begin $out/logs/global_route_again.log
global_route -end_incremental -verbose
log_end
puts "flow: [llength $rerouted] nets to route, overflow [route_overflow $out/logs/global_route_again.log]"
log_begin $out/logs/spare_route.log
detailed_route -output_drc $reports/drc.rpt -verbose 1
log_end
set violations [detailed_route_num_drvs]
puts "flow: $violations router violations"
write_db $out/route/ncs.odb

# Synthesis names a reset synchronizer's tie cell after the flop whose D it
# drives, and the tie can take the flop's place among the registers. Where a
# point needs a clock pin, that flop stands in for the tie.
proc clocked_cell {inst} {
  if {[$inst findITerm CLK] ne "NULL"} {
    return $inst
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[[$load getInst] findITerm CLK] ne "NULL"} {
          return [$load getInst]
        }
      }
    }
  }
  error "control point [$inst getName] has no clock pin and drives no flop"
}

# Setup slack at each control point's data pin (a clock gate's ENA), on the
# start's extracted parasitics where the make names them. They are read only
# once the database is written, because parasitics read before the route
# changed the router's wires. The spares' own nets have none in that file,
# and their clock pins load the leaves by pin capacitance alone.
set point_slacks {}
if {[info exists ::env(SPARE_SPEF)] && $::env(SPARE_SPEF) ne ""} {
  read_spef -corner slow $::env(SPARE_SPEF)
  foreach item $control {
    lassign $item name inst
    set inst [clocked_cell $inst]
    set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "ENA" : "D"}]
    set path_ends [find_timing_paths -to [sta::find_pin "[$inst getName]/$pin"] -path_delay max -scenes slow]
    if {[llength $path_ends]} {
      dict set point_slacks $name [get_property [lindex $path_ends 0] slack]
    }
  }
}

# Reach of each control point to its own cluster's gates and, for a register,
# to the nearest spare flop that it can use: one of its clock that runs free
# or sits behind the register's own clock gate
proc place_of {inst} {
  global dbu
  lassign [centre $inst] x y
  list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}
set flop_sources {}
foreach item $spare_flops {
  set flop [lindex $item 0]
  lappend flop_sources [list [$flop getName] {*}[place_of $flop] {*}[clock_source [pin_net $flop CLK]]]
}
set point_cluster {}
set index 0
foreach cluster $clusters {
  foreach i [lindex $cluster 2] {
    dict set point_cluster $i $index
  }
  incr index
}

set fix_limit [expr {$setup_margin + $fix_gate_ps + $fix_ps_per_um * $spare_reach}]
set reach_lines {}
set register_slacks {}
set register_count 0
set far_flop {0 {}}
set far_gate {0 {}}
set flop_beyond {}
set gate_beyond {}
set short {}
for {set i 0} {$i < [llength $points]} {incr i} {
  lassign [lindex $points $i] px py name
  set inst [clocked_cell [lindex $control $i 1]]
  set index [dict get $point_cluster $i]
  set gate_distance {}
  set andor_distance {}
  foreach gate [dict get $cluster_gates $index] {
    lassign [place_of $gate] x y
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$gate_distance eq "" || $distance < $gate_distance} {
      set gate_distance $distance
    }
    if {[string match AO21x1* [[$gate getMaster] getName]] && ($andor_distance eq "" || $distance < $andor_distance)} {
      set andor_distance $distance
    }
  }
  if {$gate_distance > [lindex $far_gate 0]} {
    set far_gate [list $gate_distance $name]
  }
  if {$gate_distance > $spare_reach} {
    lappend gate_beyond $name
  }

  set clock -
  set leaf -
  set flop_name -
  set flop_distance {}
  set is_register [expr {![string match ICG* [[$inst getMaster] getName]]}]
  if {$is_register} {
    incr register_count
    lassign [clock_source [pin_net $inst CLK]] clock register_gate
    set leaf [expr {$register_gate eq "" ? "free" : "gated"}]
    foreach source $flop_sources {
      lassign $source flop x y source_clock source_gate
      if {$source_clock ne $clock || ($source_gate ne "" && $source_gate ne $register_gate)} {
        continue
      }
      # With a flop for every gate, only one of the register's own gate (or
      # free-running for a free-running register) counts
      if {$spare_flop_per_gate && $source_gate ne $register_gate} {
        continue
      }
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$flop_distance eq "" || $distance < $flop_distance} {
        set flop_distance $distance
        set flop_name $flop
      }
    }
    if {$flop_distance eq "" || $flop_distance > $spare_reach} {
      lappend flop_beyond $name
    }
    if {$flop_distance ne "" && $flop_distance > [lindex $far_flop 0]} {
      set far_flop [list $flop_distance $name]
    }
  }

  set slack {}
  set fixed {}
  if {[dict exists $point_slacks $name]} {
    set slack [dict get $point_slacks $name]
    if {$andor_distance ne ""} {
      set fixed [expr {$slack - $fix_gate_ps - $fix_ps_per_um * $andor_distance}]
    }
    if {$is_register} {
      lappend register_slacks $slack
      if {$slack < $fix_limit} {
        lappend short [list $name $slack]
      }
    }
  }
  lappend reach_lines [list $name $clock $leaf [format c%02d $index] \
    [format %.1f $gate_distance] [expr {$andor_distance eq "" ? "-" : [format %.1f $andor_distance]}] \
    [expr {$flop_distance eq "" ? "-" : [format %.1f $flop_distance]}] $flop_name \
    [expr {$slack eq "" ? "-" : [format %.1f $slack]}] [expr {$fixed eq "" ? "-" : [format %.1f $fixed]}]]
}
puts [format "flow: reach %.1f um: %d control registers, nearest usable spare flop at most %.1f um (%s), %d beyond the reach; own cluster's gates at most %.1f um (%s), %d beyond" \
  $spare_reach $register_count {*}$far_flop [llength $flop_beyond] {*}$far_gate [llength $gate_beyond]]
if {[llength $register_slacks]} {
  puts [format "flow: %d of %d control registers keep the %d ps margin with a fix at the reach (%.0f ps at %.1f um); %d do not" \
    [expr {[llength $register_slacks] - [llength $short]}] [llength $register_slacks] $setup_margin \
    [expr {$fix_gate_ps + $fix_ps_per_um * $spare_reach}] $spare_reach [llength $short]]
}

set report [open $reports/spare_reach.rpt w]
puts $report "Reach of the spare cells from each control point ([file tail $::env(SPARE_START)])"
puts $report ""
puts $report [format "Distances in um, Manhattan between cell centres after legalization; reach %.1f um." $spare_reach]
if {$spare_flop_per_gate} {
  puts $report "A spare flop serves a register of its own clock and gate: behind the register's clock gate, or free-running for a free-running register."
} else {
  puts $report "A spare flop serves a register of its own clock when it runs free or sits behind the register's clock gate."
}
if {[llength $register_slacks]} {
  puts $report [format "Setup slack in ps at SS on %s, at D (ENA of a clock gate). A fix in front of D costs %.0f ps and %.1f ps a um," \
    [file tail $::env(SPARE_SPEF)] $fix_gate_ps $fix_ps_per_um]
  puts $report [format "and keeps the %d ps margin where the slack is at least %.0f ps at the reach. Fixed is the slack" $setup_margin $fix_limit]
  puts $report "left with a fix at the nearest AO21 of the point's own cluster."
  puts $report ""
  puts $report "Setup slack at the control registers"
  set edges {-1e9 0 20 40 60 80 100 120 140 160 200 300 1e9}
  for {set e 0} {$e < [llength $edges] - 1} {incr e} {
    set low [lindex $edges $e]
    set high [lindex $edges [expr {$e + 1}]]
    set count 0
    foreach slack $register_slacks {
      if {$slack >= $low && $slack < $high} {
        incr count
      }
    }
    if {$low < 0} {
      set label "below $high"
    } elseif {$high > 1e6} {
      set label "$low or more"
    } else {
      set label "$low to $high"
    }
    puts $report [format "  %12s %5d" $label $count]
  }
  puts $report ""
  puts $report "Control registers that keep the margin with a fix at a given distance"
  puts $report [format "  %8s %8s %10s" "um" "cost" "registers"]
  foreach reach {4 6 8 10 12 15 20} {
    set limit [expr {$setup_margin + $fix_gate_ps + $fix_ps_per_um * $reach}]
    set count 0
    foreach slack $register_slacks {
      if {$slack >= $limit} {
        incr count
      }
    }
    puts $report [format "  %8d %8.0f %10d" $reach [expr {$fix_gate_ps + $fix_ps_per_um * $reach}] $count]
  }
  puts $report ""
  puts $report "Control registers with less slack than a fix at the reach needs: [llength $short]"
  foreach item [lsort -real -index 1 $short] {
    puts $report [format "  %-50s %7.1f" {*}$item]
  }
}
puts $report ""
puts $report "Registers with no usable spare flop within the reach: [llength $flop_beyond]"
foreach name [lsort $flop_beyond] {
  puts $report "  $name"
}
puts $report "Control points with no gate of their own cluster within the reach: [llength $gate_beyond]"
foreach name [lsort $gate_beyond] {
  puts $report "  $name"
}
puts $report ""
puts $report [format "%-50s %-7s %-5s %-7s %6s %6s %6s %-18s %7s %7s" point clock leaf cluster gate AO21 flop "spare flop" slack "fixed"]
foreach line [lsort -index 0 $reach_lines] {
  puts $report [format "%-50s %-7s %-5s %-7s %6s %6s %6s %-18s %7s %7s" {*}$line]
}
close $report

# Report
set area 0.0
foreach inst $added {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set report [open $reports/spare_insert.rpt w]
puts $report "Spare cells in the routed ncs ([file tail $::env(SPARE_START)])"
puts $report ""
puts $report [format "Control points: %d, reach %.1f um; farthest from a spare gate after legalization %.1f um (%s)" \
  [llength $points] $spare_reach {*}$farthest]
puts $report [format "Cells added: %d, %.2f um2" [llength $added] $area]
puts $report ""
puts $report [format "%-8s %8s %8s %8s %6s %6s %8s %6s %6s %5s" cluster x y points base lone reserve gates flops ties]
foreach line $cluster_lines {
  puts $report [format "%-8s %8.2f %8.2f %8d %6d %6d %8d %6d %6d %5d" {*}$line]
}
puts $report ""
puts $report "Spare flops"
foreach line $insertions {
  puts $report "  $line"
}
puts $report ""
puts $report "Cells"
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $report [format "  %-32s %-22s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts $report "Nets routed: [llength $rerouted]"
foreach name [lsort $rerouted] {
  puts $report "  $name"
}
puts $report "Router: $violations violations"
close $report
puts "flow: [llength $added] spare cells in [llength $clusters] clusters, [llength $spare_flops] flops, [llength $ties] tie nets"
if {$violations > 0} {
  error "detailed route left $violations violations, listed in $reports/drc.rpt"
}
