# Insertion and skew of clk over every sink, the macros' clock pins included,
# at the slow and fast corners on extracted parasitics, in mode func. Run in
# the layout tool with FLOW_OUT and FLOW_REPORT_SDC set, as make clock-check
# does; CLOCK_CHECK_DB and CLOCK_CHECK_SPEF name other inputs. Exits 1 when a
# figure is over its limit and 2 when it can't measure.
if {[catch {
  source [file join [file dirname [info script]] .. flow corners.tcl]

  set db $out/final/ncs.odb
  if {[info exists ::env(CLOCK_CHECK_DB)]} {
    set db $::env(CLOCK_CHECK_DB)
  }
  set spef $out/final/ncs.spef
  if {[info exists ::env(CLOCK_CHECK_SPEF)]} {
    set spef $::env(CLOCK_CHECK_SPEF)
  }
  read_db $db
  set ::clock_tree_built 1
  read_constraints $::env(FLOW_REPORT_SDC) $out/logs/clock_check_sdc.log
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set figures [clock_figures clk]
} message]} {
  puts "clock_check: $message"
  exit 2
}

set limits {insertion 350 skew 80}
set aims {insertion 300 skew 60}
set misses 0
puts "clk from $db with $spef"
dict for {corner values} $figures {
  dict with values {
    puts [format "%s: %d sinks (%d macros), registers alone: insertion %.1f ps, skew %.1f ps" \
      $corner $sinks $macros $register_insertion $register_skew]
    foreach figure {insertion skew} {
      set value [set $figure]
      set verdict ok
      if {$value > [dict get $limits $figure]} {
        set verdict FAIL
        incr misses
      }
      puts [format "%-4s  %s %-9s %6.1f ps  (limit %d, aim %d)" $verdict $corner $figure $value \
        [dict get $limits $figure] [dict get $aims $figure]]
    }
  }
}
if {$misses} {
  exit 1
}
