# What-if: a spare AO21 of the tape-out database put in front of a control
# register's D pin, as a metal fix would put it, routed and timed, and not
# kept.
#
# The AO21's B takes the register's old next state and its output the D pin,
# while A1 and A2 stay on their tie-low net, so the logic is unchanged and the
# run measures only the routing and the cost of the gate and its legs.
#
# Inputs: GATE_FIX_DB (tape-out database), GATE_FIX_SPEF (its parasitics),
# GATE_FIX_REGISTER (the register's RTL name, as u_unit.name[bit]),
# GATE_FIX_CLUSTER (the spare cluster, as c03), GATE_FIX_OUT (report),
# FLOW_OUT for the logs.
source [file join [file dirname [info script]] .. flow corners.tcl]

set report_file $::env(GATE_FIX_OUT)
read_db $::env(GATE_FIX_DB)
set ::clock_tree_built 1
use_wire_rc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_constraints constraints/func.sdc $out/logs/gate_fix_sdc.log
foreach corner {slow fast} {
  read_spef -corner $corner $::env(GATE_FIX_SPEF)
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName]/$pin is on no net"
  }
  return [$iterm getNet]
}
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} {
  global dbu
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  expr {(abs($ax - $bx) + abs($ay - $by)) / double($dbu)}
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The register
set register {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*?)\$_} [string map {\\ {}} [$inst getName]] -> name] && $name eq $::env(GATE_FIX_REGISTER)} {
    set register $inst
  }
}
if {$register eq ""} {
  error "no register $::env(GATE_FIX_REGISTER) in $::env(GATE_FIX_DB)"
}

# A free AO21 of the cluster, the nearest to the register
set tag $::env(GATE_FIX_CLUSTER)
set gate {}
foreach inst [$block getInsts] {
  if {[string match spare_${tag}_ao21x1_* [$inst getName]]} {
    set free 1
    foreach pin {A1 A2 B} {
      set source [driver_of [pin_net $inst $pin]]
      if {$source eq "" || ![string match TIELO* [[$source getMaster] getName]]} {
        set free 0
      }
    }
    if {$free && ($gate eq "" || [distance $inst $register] < [distance $gate $register])} {
      set gate $inst
    }
  }
}
if {$gate eq ""} {
  error "no free AO21 in cluster $tag"
}

set d_pin [sta::find_pin "[$register getName]/D"]
proc slacks {pin} {
  set figures {}
  foreach corner {slow fast} {
    foreach side {max min} {
      set path [lindex [find_timing_paths -to $pin -path_delay $side -scenes $corner] 0]
      lappend figures [expr {$path eq "" ? "-" : [format %.1f [get_property $path slack]]}]
    }
  }
  return $figures
}
set before [slacks $d_pin]

# Rewiring
global_route -start_incremental
set old_next [pin_net $register D]
set touched [list $old_next [pin_net $gate B] [[$gate findITerm Y] getNet]]
[$gate findITerm B] disconnect
[$gate findITerm B] connect $old_next
set next [odb::dbNet_create $block whatif_fix_next]
[$gate findITerm Y] disconnect
[$gate findITerm Y] connect $next
[$register findITerm D] disconnect
[$register findITerm D] connect $next
lappend touched $next

set rerouted {}
foreach net $touched {
  if {$net ne "NULL" && [$net getName] ni $rerouted} {
    lappend rerouted [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
log_begin $out/logs/gate_fix_global.log
global_route -end_incremental -verbose
log_end
set overflow [route_overflow $out/logs/gate_fix_global.log]
log_begin $out/logs/gate_fix_route.log
detailed_route -output_drc $out/logs/gate_fix_drc.rpt -verbose 1
log_end
set violations [detailed_route_num_drvs]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/logs/gate_fix.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/logs/gate_fix.spef
}
set after [slacks [sta::find_pin "[$register getName]/D"]]

set handle [open $report_file w]
puts $handle "What-if: spare AO21 in front of a control register on [file tail $::env(GATE_FIX_DB)] (not kept)"
puts $handle ""
lassign [centre $register] rx ry
puts $handle [format "Register     %s at (%.1f, %.1f) um" [string map {\\ {}} [$register getName]] \
  [expr {double($rx) / $dbu}] [expr {double($ry) / $dbu}]]
puts $handle [format "Spare gate   %s (%s), %.2f um from the register" [$gate getName] [[$gate getMaster] getName] \
  [distance $gate $register]]
puts $handle [format "Nets routed again: %d (%s); overflow %d; router violations %d" [llength $rerouted] \
  [join $rerouted " "] $overflow $violations]
puts $handle ""
puts $handle "Slack in ps at the register's D pin, func, extracted parasitics:"
puts $handle [format "  %-8s %10s %10s %10s %10s" "" "setup SS" "hold SS" "setup FF" "hold FF"]
puts $handle [format "  %-8s %10s %10s %10s %10s" before {*}$before]
puts $handle [format "  %-8s %10s %10s %10s %10s" after {*}$after]
close $handle
puts "flow: gate fix what-if written to $report_file"
if {$violations > 0 || $overflow > 0} {
  error "the fix's route left $violations violations and $overflow overflowing edges"
}
