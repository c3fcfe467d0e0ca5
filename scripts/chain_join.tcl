# What-if: a spare flop of the tape-out database joined to a scan chain by
# the plan's recipe (section Spare cells, Flops, ties and scan), routed and
# timed, and not kept.
#
# The spare S goes into the chain of the register R beside it on its leaf, in
# front of R: S's SI takes the net that fed R's SI, S's SE takes R's scan
# enable, S's QN drives a spare buffer B of the cluster, and B drives R's SI.
# The touched nets are routed again incrementally, the database extracted, and
# the hops into S and into R timed in shift and func at SS and FF. Nothing is
# written but the report.
#
# Inputs: CHAIN_JOIN_DB (tape-out database), CHAIN_JOIN_SPEF (its
# parasitics), CHAIN_JOIN_FLOP (the spare flop; default the first spare flop
# on a gated leaf), CHAIN_JOIN_OUT (report), FLOW_OUT for the logs.
source [file join [file dirname [info script]] .. flow corners.tcl]

set report_file $::env(CHAIN_JOIN_OUT)
read_db $::env(CHAIN_JOIN_DB)
set ::clock_tree_built 1
use_wire_rc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set mode_files [dict create func constraints/func.sdc shift constraints/shift.sdc]

proc read_mode {mode} {
  global out mode_files
  worst_slack -max
  delete_clock -all
  unset_timing_derate
  read_constraints [dict get $mode_files $mode] $out/logs/chain_join_$mode.log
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

# The spare flop
set spare {}
if {[info exists ::env(CHAIN_JOIN_FLOP)] && $::env(CHAIN_JOIN_FLOP) ne ""} {
  set spare [$block findInst $::env(CHAIN_JOIN_FLOP)]
  if {$spare eq "NULL"} {
    error "no cell $::env(CHAIN_JOIN_FLOP)"
  }
} else {
  foreach inst [$block getInsts] {
    if {[string match spare_*_flop_* [$inst getName]]} {
      set leaf_driver [driver_of [pin_net $inst CLK]]
      if {$leaf_driver ne "" && [string match ICG* [[$leaf_driver getMaster] getName]] || \
          [string match clkbuf* [$leaf_driver getName]]} {
        set spare $inst
        break
      }
    }
  }
}
if {$spare eq ""} {
  error "no spare flop in $::env(CHAIN_JOIN_DB)"
}
set tag [lindex [split [$spare getName] _] 1]
foreach pin {D SI SE} {
  set source [driver_of [pin_net $spare $pin]]
  if {$source eq "" || ![string match TIELO* [[$source getMaster] getName]]} {
    error "[$spare getName]/$pin is not tied low: the spare is not free"
  }
}

# The register beside it on the same leaf, in a chain (its SE on scan_en's tree)
set leaf [pin_net $spare CLK]
set register {}
foreach iterm [$leaf getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $spare || [string match spare_* [$inst getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
    continue
  }
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  set se_source [driver_of [pin_net $inst SE]]
  if {$se_source ne "" && [string match TIE* [[$se_source getMaster] getName]]} {
    continue
  }
  if {$register eq "" || [distance $inst $spare] < [distance $register $spare]} {
    set register $inst
  }
}
if {$register eq ""} {
  error "no chain register on [$leaf getName] beside [$spare getName]"
}

# A free spare buffer of the same cluster
set buffer {}
foreach inst [$block getInsts] {
  if {[string match spare_${tag}_bufx2_* [$inst getName]]} {
    set source [driver_of [pin_net $inst A]]
    if {$source ne "" && [string match TIELO* [[$source getMaster] getName]]} {
      if {$buffer eq "" || [distance $inst $register] < [distance $buffer $register]} {
        set buffer $inst
      }
    }
  }
}
if {$buffer eq ""} {
  error "no free spare buffer in cluster $tag"
}

foreach corner {slow fast} {
  read_spef -corner $corner $::env(CHAIN_JOIN_SPEF)
}
set chain_in [pin_net $register SI]
set previous [driver_of $chain_in]
set before {}
foreach mode {shift func} {
  read_mode $mode
  foreach corner {slow fast} {
    foreach side {max min} {
      set path [lindex [find_timing_paths -to [sta::find_pin "[$register getName]/SI"] -path_delay $side -scenes $corner] 0]
      dict set before $mode $corner $side [expr {$path eq "" ? "-" : [format %.1f [get_property $path slack]]}]
    }
  }
}

# Rewiring
global_route -start_incremental
set touched {}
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
set enable [pin_net $register SE]
attach $spare SI $chain_in
attach $spare SE $enable
set hop [odb::dbNet_create $block whatif_chain_hop]
attach $spare QN $hop
attach $buffer A $hop
set into [odb::dbNet_create $block whatif_chain_into]
attach $buffer Y $into
attach $register SI $into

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
log_begin $out/logs/chain_join_global.log
global_route -end_incremental -verbose
log_end
set overflow [route_overflow $out/logs/chain_join_global.log]
log_begin $out/logs/chain_join_route.log
detailed_route -output_drc $out/logs/chain_join_drc.rpt -verbose 1
log_end
set violations [detailed_route_num_drvs]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/logs/chain_join.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/logs/chain_join.spef
}

set handle [open $report_file w]
puts $handle "What-if: spare flop joined to a scan chain on [file tail $::env(CHAIN_JOIN_DB)] (not kept)"
puts $handle ""
puts $handle [format "Spare flop   %s (%s), leaf %s" [$spare getName] [[$spare getMaster] getName] [$leaf getName]]
puts $handle [format "Register     %s, %.2f um away, in the chain after %s" [string map {\\ {}} [$register getName]] \
  [distance $register $spare] [expr {$previous eq "" ? "a port" : [string map {\\ {}} [$previous getName]]}]]
puts $handle [format "Spare buffer %s (%s), %.2f um from the register" [$buffer getName] [[$buffer getMaster] getName] \
  [distance $buffer $register]]
puts $handle [format "Nets routed again: %d (%s); overflow %d; router violations %d" [llength $rerouted] \
  [join $rerouted " "] $overflow $violations]
puts $handle ""
puts $handle "Slack in ps on extracted parasitics, setup (max) and hold (min):"
puts $handle [format "  %-44s %-6s %-5s %10s %10s" endpoint mode corner setup hold]
foreach mode {shift func} {
  read_mode $mode
  foreach corner {slow fast} {
    foreach pin [list "[$spare getName]/SI" "[$register getName]/SI"] {
      set figures {}
      foreach side {max min} {
        set path [lindex [find_timing_paths -to [sta::find_pin $pin] -path_delay $side -scenes $corner] 0]
        lappend figures [expr {$path eq "" ? "-" : [format %.1f [get_property $path slack]]}]
      }
      puts $handle [format "  %-44s %-6s %-5s %10s %10s" [string map {\\ {}} $pin] $mode $corner {*}$figures]
    }
    puts $handle [format "  %-44s %-6s %-5s %10s %10s" "[string map {\\ {}} [$register getName]]/SI before" $mode $corner \
      [dict get $before $mode $corner max] [dict get $before $mode $corner min]]
  }
}
puts $handle ""
puts $handle [format "Worst slack of the block after the join: setup %.1f ps at SS, hold %.1f ps at FF (func)" \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
close $handle
puts "flow: chain join what-if written to $report_file"
if {$violations > 0} {
  error "the join's route left $violations violations"
}
