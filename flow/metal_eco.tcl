# Metal-only ECO on the tape-out database: release 1.3's revision field
source [file join [file dirname [info script]] corners.tcl]

set reports $out/route/reports
file mkdir $reports
read_db $::env(METAL_START)

# The database read must be the tape-out database: its DEF, written afresh,
# must have the committed checksum.
write_def $out/route/start.def
set handle [open $::env(METAL_CHECKSUM)]
set expected [lindex [read $handle] 0]
close $handle
set found [lindex [exec sha256sum $out/route/start.def] 0]
if {$found ne $expected} {
  error "$::env(METAL_START) is not the tape-out database: its DEF has sha256 $found, not $expected"
}
file delete $out/route/start.def
set ::clock_tree_built 1
read_constraints $::env(FLOW_REPORT_SDC) $out/logs/metal_sdc.log
use_wire_rc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Revision and its bits in the STATUS body, from the patched RTL
set handle [open $::env(METAL_PKG)]
set package [read $handle]
close $handle
if {![regexp {logic \[(\d+):0\] REVISION = \d+'d(\d+);} $package -> top_bit revision]} {
  error "no REVISION in $::env(METAL_PKG)"
}
set field_low 6
set field_width [expr {$top_bit + 1}]
puts "flow: revision $revision in bits \[[expr {$field_low + $field_width - 1}]:$field_low\]"

# Slack before the change, on the tape-out database's parasitics
foreach corner {slow fast} {
  read_spef -corner $corner $::env(METAL_SPEF)
}
set before [list [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

set start_cells {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] $x $y]
}
global_route -start_incremental

# Registers by their RTL names
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*?)\$_} [string map {\\ {}} [$inst getName]] -> register]} {
    dict set registers $register $inst
  }
}
proc register {name} {
  global registers
  if {![dict exists $registers $name]} {
    error "no register $name in $::env(METAL_START)"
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
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "[$net getName] has no driver"
}

# Nets that the field's select reads
# Release 1.2's ECO already decodes the sequencer's push state, the ABORT
# kind and a zero word index from the registers (the patch's cells eco1__050_,
# eco1__076_ and eco1__079_). Taking those decodes, and not the state
# registers' outputs, keeps the new load off the block's worst paths, which
# start at u_seq.state. The start database is fixed by its checksum, so these
# names are too.
set decodes {}
foreach {name cell master} {
  state_push  eco1__050_ INVx1_ASAP7_75t_SL
  not_abort   eco1__076_ OR3x1_ASAP7_75t_SL
  index_zero  eco1__079_ AND3x1_ASAP7_75t_SL
} {
  set inst [$block findInst $cell]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "release 1.2's $cell ($master) is not in $::env(METAL_START)"
  }
  dict set decodes $name [pin_net $inst Y]
}
set push_result_qn [pin_net [register u_seq.push_result] QN]
set rpt_push_d [pin_net [register u_seq.rpt_push] D]

# Spares
# A spare is a spare_* cell whose output drives nothing yet.
set spares {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match *_flop_* [$inst getName]]} {
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set free 0
    }
  }
  if {$free} {
    dict lappend spares [[$inst getMaster] getName] $inst
  }
}

# The free spare of a cell type nearest to the cells that it will join
proc take_spare {master near} {
  global spares dbu
  if {![dict exists $spares $master] || ![llength [dict get $spares $master]]} {
    error "no free spare $master"
  }
  set best {}
  foreach inst [dict get $spares $master] {
    lassign [centre $inst] x y
    set cost 0.0
    foreach other $near {
      lassign [centre $other] ox oy
      set cost [expr {$cost + (abs($x - $ox) + abs($y - $oy)) / double($dbu)}]
    }
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $inst]
    }
  }
  set inst [lindex $best 1]
  dict set spares $master [lsearch -all -inline -not -exact [dict get $spares $master] $inst]
  return $inst
}

# The net of the tie cell of a type nearest to a cell
proc nearest_tie {master inst} {
  global block
  lassign [centre $inst] x y
  set best {}
  foreach tie [$block getInsts] {
    if {[[$tie getMaster] getName] ne $master || ![string match spare_* [$tie getName]]} {
      continue
    }
    lassign [centre $tie] tx ty
    set distance [expr {abs($x - $tx) + abs($y - $ty)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $tie]
    }
  }
  if {$best eq ""} {
    error "no spare $master"
  }
  set tie [lindex $best 1]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "[$tie getName] drives no net"
}

# Rewiring
set touched {}
set taken {}
proc attach {inst pin net} {
  global touched
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend touched $old
    $iterm disconnect
  }
  $iterm connect $net
  lappend touched $net
}
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "cannot create net $name"
  }
  return $net
}

# select = push state, not ABORT, a RESULT not being pushed, words written
# this cycle, and a word index other than zero: the STATUS body
set flops {}
for {set bit $field_low} {$bit < $field_low + $field_width} {incr bit} {
  lappend flops [register "u_seq.rpt_word\[$bit\]"]
}
set select_near [list [driver [dict get $decodes state_push]] [register u_seq.push_result] \
  [register u_seq.rpt_push] [driver [dict get $decodes not_abort]]]
set gate_push [take_spare AND4x1_ASAP7_75t_SL [concat $select_near $flops]]
attach $gate_push A [dict get $decodes state_push]
attach $gate_push B $push_result_qn
attach $gate_push C $rpt_push_d
attach $gate_push D [dict get $decodes not_abort]
set push_status [new_net metal1_push_status]
attach $gate_push Y $push_status

set gate_index [take_spare INVx1_ASAP7_75t_SL [list [driver [dict get $decodes index_zero]] $gate_push]]
attach $gate_index A [dict get $decodes index_zero]
set index_body [new_net metal1_index_body]
attach $gate_index Y $index_body

set gate_select [take_spare AND2x2_ASAP7_75t_SL [concat [list $gate_push $gate_index] $flops]]
attach $gate_select A $push_status
attach $gate_select B $index_body
set select [new_net metal1_status_body]
attach $gate_select Y $select
lappend taken $gate_push $gate_index $gate_select

# Field bits
# Each bit is an and-or in front of its register's D pin: the old next state,
# or the select with the bit's own tie pin. A bit at 1 moves that pin to the
# nearest tie-high net, and a bit at 0 keeps the tie-low that the spare
# insertion gave it, so a later revision moves one pin between tie nets in
# metal.
# Bits with the least setup slack choose their spares first.
set bits {}
for {set index 0} {$index < $field_width} {incr index} {
  set flop [register "u_seq.rpt_word\[[expr {$field_low + $index}]\]"]
  set path [lindex [find_timing_paths -to [sta::find_pin "[$flop getName]/D"] -path_delay max -scenes slow] 0]
  lappend bits [list $index [get_property $path slack]]
}
foreach item [lsort -real -index 1 $bits] {
  lassign $item index slack
  set bit [expr {$field_low + $index}]
  set flop [register "u_seq.rpt_word\[$bit\]"]
  set old_next [pin_net $flop D]
  set gate [take_spare AO21x1_ASAP7_75t_SL [list $flop [driver $old_next]]]
  attach $gate A1 $select
  attach $gate B $old_next
  if {($revision >> $index) & 1} {
    attach $gate A2 [nearest_tie TIEHIx1_ASAP7_75t_L $gate]
  } else {
    set tie_net [[$gate findITerm A2] getNet]
    if {$tie_net eq "NULL" || [[[driver $tie_net] getMaster] getName] ne "TIELOx1_ASAP7_75t_L"} {
      error "[$gate getName]/A2 is not on a tie-low net"
    }
  }
  set next [new_net metal1_rpt_word_${bit}_next]
  attach $gate Y $next
  attach $flop D $next
  lappend taken $gate
  puts [format "flow: bit %d (slack %.1f ps before) through %s" $bit $slack [$gate getName]]
}
puts "flow: [llength $taken] spares taken"

# Nothing but wiring may change
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne [list [[$inst getMaster] getName] $x $y]} {
    error "cell $name was added, moved or resized"
  }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
  error "cells were removed"
}

# Routing of every touched net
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
log_begin $out/logs/metal_route.log
detailed_route -output_drc $reports/drc.rpt -verbose 1
log_end
set violations [detailed_route_num_drvs]
puts "flow: $violations router violations"
write_db $out/route/eco.odb

# Timing of the changed paths on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/route/metal_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/route/metal_eco.spef
}
set report [open $reports/metal_eco.rpt w]
puts $report "Metal-only ECO of the tape-out database ([file tail $::env(METAL_START)]): revision $revision"
puts $report ""
puts $report "Spares taken: [llength $taken]"
foreach inst $taken {
  lassign [$inst getLocation] x y
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
    }
  }
  puts $report [format "  %-26s %-22s at %.3f %.3f  %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [join $pins " "]]
}
puts $report ""
puts $report "Slack at the changed registers (ps)"
puts $report [format "  %-34s %10s %10s" register "setup slow" "hold fast"]
foreach flop $flops {
  set pin [sta::find_pin "[$flop getName]/D"]
  set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -scenes slow] 0] slack]
  set hold [get_property [lindex [find_timing_paths -to $pin -path_delay min -scenes fast] 0] slack]
  puts $report [format "  %-34s %10.1f %10.1f" [string map {\\ {}} [$flop getName]] $setup $hold]
}
puts $report [format "Worst setup slack at slow %.1f ps, hold at fast %.1f ps (before the change %.1f and %.1f ps)" \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast] {*}$before]
puts $report ""
puts $report "Nets routed: [llength $rerouted]"
foreach name [lsort $rerouted] {
  puts $report "  $name"
}
puts $report "Router: $violations violations"
close $report
timing_line "metal ECO"
if {$violations > 0} {
  error "detailed route left $violations violations, listed in $reports/drc.rpt"
}
