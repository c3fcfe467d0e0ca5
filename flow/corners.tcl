# Common start of the stages after placement, with the slow and fast corners
source [file join [file dirname [info script]] settings.tcl]

set out $::env(FLOW_OUT)
file mkdir $out/logs
set_thread_count $threads

# Options of the tool's own, from its hooks when the make include names them
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
} else {
  proc hold_repair_options {} {
    return {}
  }
}

# Slow corner (SS, 0.63 V, 100 C) and fast corner (FF, 0.77 V, 0 C). The
# macros have a single view, which serves both.
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
  read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}

# Every warning while the SDC is read stops the stage, as in placement. The
# timing graph is built first, so that the libraries' own warnings on linking
# come before the log.
proc read_constraints {sdc log} {
  worst_slack -max
  log_begin $log
  read_sdc $sdc
  log_end
  set handle [open $log]
  set warnings [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*$} [read $handle]]
  close $handle
  if {[llength $warnings]} {
    puts [join $warnings \n]
    error "warnings while reading $sdc: [llength $warnings]"
  }
}

# Wire values for estimates. The kit gives M8 and M9 no resistance, so they
# get the extraction rules' values. Clock wires are taken as M5, on which
# the tree is routed.
proc use_wire_rc {} {
  global platform signal_layers clock_layers
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Setup and hold figures of each corner, in ps
proc timing_line {stage} {
  set line "flow: $stage:"
  foreach corner {slow fast} {
    append line [format " %s WNS %.1f TNS %.1f hold WNS %.1f TNS %.1f;" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  puts [string trimright $line ";"]
}

# Overflow from the router's final congestion table
proc route_overflow {log} {
  set handle [open $log]
  set text [read $handle]
  close $handle
  set start [string last "Final congestion report" $text]
  if {$start < 0 || ![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s+\d+ /\s+(\d+)} \
      [string range $text $start end] -> overflow]} {
    error "no congestion table in $log"
  }
  return $overflow
}

# Cells with logic, and buffers among them, for the counts of each stage
proc cell_counts {} {
  set cells 0
  set buffers 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      continue
    }
    incr cells
    if {[string match BUF* $master]} {
      incr buffers
    }
  }
  list $cells $buffers
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [$box xCenter] [$box yCenter]
}

# Nets of a clock tree below a root net that reach register clock pins
# through buffers alone
proc clock_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal]} {
            lappend nets [$pin getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Clock arrival at a pin, midway between early and late, in ps
proc clock_arrival {clock pin corner} {
  set head "($clock ^) r "
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no arrival of $clock at $pin at the $corner corner"
  }
  expr {($early + $late) / 2}
}

# Clock arrival at each rising-edge sink of a clock, registers and macros:
# {pin {corner {arrival macro}}}. Clock gates are part of the tree, not sinks.
proc clock_sink_arrivals {clock} {
  set found {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [get_property $pin instance]
    set gate 0
    foreach output [get_pins -of_objects $inst -filter "direction == output"] {
      if {[get_property $output is_clock]} {
        set gate 1
      }
    }
    if {$gate} {
      continue
    }
    set name [get_full_name $pin]
    set macro [[[[ord::get_db_block] findInst [get_full_name $inst]] getMaster] isBlock]
    foreach corner {slow fast} {
      dict set found $name $corner [list [clock_arrival $clock $name $corner] $macro]
    }
  }
  return $found
}

# Insertion (latest sink) and skew (latest less earliest) of a clock at each
# corner, over all sinks and over the registers alone
proc clock_figures {clock} {
  set arrivals [clock_sink_arrivals $clock]
  set figures {}
  foreach corner {slow fast} {
    set all {}
    set registers {}
    set macros 0
    dict for {pin corners} $arrivals {
      lassign [dict get $corners $corner] time macro
      lappend all $time
      if {$macro} {
        incr macros
      } else {
        lappend registers $time
      }
    }
    if {![llength $registers]} {
      error "$clock reaches no register"
    }
    set low [tcl::mathfunc::min {*}$all]
    set high [tcl::mathfunc::max {*}$all]
    set register_low [tcl::mathfunc::min {*}$registers]
    set register_high [tcl::mathfunc::max {*}$registers]
    dict set figures $corner [dict create sinks [llength $all] macros $macros \
      insertion $high skew [expr {$high - $low}] \
      register_insertion $register_high register_skew [expr {$register_high - $register_low}]]
  }
  return $figures
}

proc report_clock_figures {stage} {
  foreach clock {clk fab_clk} {
    dict for {corner values} [clock_figures $clock] {
      dict with values {
        puts [format "flow: %s, %s at %s: insertion %.1f ps, skew %.1f ps over %d sinks (%d macros); registers alone %.1f and %.1f ps" \
          $stage $clock $corner $insertion $skew $sinks $macros $register_insertion $register_skew]
      }
    }
  }
}
