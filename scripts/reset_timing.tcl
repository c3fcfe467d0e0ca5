# Delay from each port reset to smp_ready, cmd_ready and rpt_valid, port to
# port, and from each port reset to the registers that it resets as data,
# at the slow and fast corners on extracted parasitics, in operation
# (scan_en and test_mode low). Run in the layout tool with FLOW_OUT set, as
# make reset-timing does; RESET_TIMING_DB and RESET_TIMING_SPEF name other
# inputs, RESET_TIMING_PATHS the file for the paths in full, and
# RESET_TIMING_LIMIT another bound in ps. Exits 1 when a path is
# longer than the bound or a register misses the edge, and 2 when it can't
# measure, a path that the interface promises and the timer can't find among
# them.
#
# The interface has each of the three ports fall within 800 ps of the fall of
# a reset that acts on it. The constraints can't carry that bound: a maximum
# delay to an output port counts the port's output delay (330 ps on the
# stream, 900 ps on the link), the longest maximum delay that the
# specification allows is 800 ps, and a maximum delay to the pin that drives
# the port makes that pin an end point, which takes the port's own output
# check away. So this check bounds the paths with constraints of its own: the
# drive and load of the ports and the derates from the block's constraints,
# case analysis as in operation, and a maximum delay of 800 ps from each reset
# to each port, which has no output delay here.
#
# The timer carries a reset through a flip-flop's clear only when told to.
# The reset reaches these ports through the clear of its synchronizers, so the
# check turns those arcs on. Every path through a clear then counts, so the
# figure is the latest fall among the inputs of the port's gate, an upper
# bound on the fall of the port, which the first of them brings down.
#
# Seen to fail on release 1.3's layout (make reset-timing-1.3), whose ports
# have synchronous resets: no path from either reset to any of the three
# ports, exit 2. With RESET_TIMING_LIMIT=350 on ncs_std it failed three port
# paths at SS, and with RESET_TIMING_LIMIT=700 on ncs_fast the registers
# behind rst_n at SS (u_link.cmd_open, slack -49.5 ps), each exit 1.

set limit_ps 800
if {[info exists ::env(RESET_TIMING_LIMIT)]} {
  set limit_ps $::env(RESET_TIMING_LIMIT)
}

# Port resets and the ports that each must bring down, from the interface's
# section Resets and its table of what each reset holds low
set promised {
  rst_n {smp_ready cmd_ready}
  fab_rst_n {cmd_ready rpt_valid}
}
# The other pairs are measured too and held to the same bound when the
# timer finds a path; the interface promises no fall there
set resets {rst_n fab_rst_n}
set ports {smp_ready cmd_ready rpt_valid}

if {[catch {
  source [file join [file dirname [info script]] .. flow corners.tcl]

  set db $out/final/ncs.odb
  if {[info exists ::env(RESET_TIMING_DB)]} {
    set db $::env(RESET_TIMING_DB)
  }
  set spef $out/final/ncs.spef
  if {[info exists ::env(RESET_TIMING_SPEF)]} {
    set spef $::env(RESET_TIMING_SPEF)
  }
  read_db $db
  set ::sta_preset_clear_arcs_enabled 1

  # Constraints of the check, as one file
  set sdc $out/logs/reset_timing.sdc
  set handle [open $sdc w]
  puts $handle "# Constraints of the reset-to-port check, written by scripts/reset_timing.tcl"
  puts $handle "# In operation"
  puts $handle "set_case_analysis 0 \[get_ports scan_en\]"
  puts $handle "set_case_analysis 0 \[get_ports test_mode\]"
  puts $handle "# Board drive and load, and derates, as in the block's constraints"
  puts $handle "source constraints/ports.sdc"
  puts $handle "source constraints/derates.sdc"
  puts $handle "# The bound, port to port"
  foreach reset $resets {
    foreach port $ports {
      puts $handle "set_max_delay $limit_ps -from \[get_ports $reset\] -to \[get_ports $port\]"
    }
  }
  close $handle
  read_constraints $sdc $out/logs/reset_timing_sdc.log
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
} message]} {
  puts "reset_timing: $message"
  exit 2
}

puts "reset to port, from $db with $spef, bound $limit_ps ps"
set misses 0
set unmeasured 0

# Worst path at one corner from the fall of a reset at its port to a fall at
# TO, checked against the bound, as a line of the table
proc measure {corner reset to label must} {
  global limit_ps misses unmeasured
  set paths [find_timing_paths -path_delay max -corner $corner -sort_by_slack -fall_from [get_ports $reset] -fall_to $to]
  if {[llength $paths] == 0} {
    if {$must} {
      puts [format "FAIL  %-4s %-9s -> %-9s no path, though the interface has it fall" $corner $reset $label]
      incr unmeasured
    } else {
      puts [format "--    %-4s %-9s -> %-9s no path; the interface has no fall here" $corner $reset $label]
    }
    return
  }
  set path [lindex $paths 0]
  set arrival [get_property $path arrival]
  set slack [get_property $path slack]
  # A path that the bound doesn't reach has no finite slack
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    puts [format "FAIL  %-4s %-9s -> %-9s arrival %.1f ps, not under the bound" $corner $reset $label $arrival]
    incr unmeasured
    return
  }
  set verdict ok
  if {$arrival > $limit_ps || $slack < 0} {
    set verdict FAIL
    incr misses
  }
  set end [get_full_name [get_property $path endpoint]]
  puts [format "%-4s  %-4s %-9s -> %-9s %6.1f ps  (bound %d, slack %.1f; %s)" $verdict $corner \
    $reset $label $arrival $limit_ps $slack [expr {$must ? "promised" : "not promised"}][expr {$end ne $label ? ", at $end" : ""}]]
}

# The ports
foreach corner {slow fast} {
  foreach reset $resets {
    foreach port $ports {
      measure $corner $reset [get_ports $port] $port [expr {$port in [dict get $promised $reset]}]
    }
  }
}

# The paths in full, for the record, in a file of their own
set paths_file [file join [file dirname $db] reports reset_timing_paths.rpt]
if {[info exists ::env(RESET_TIMING_PATHS)]} {
  set paths_file $::env(RESET_TIMING_PATHS)
}
file mkdir [file dirname $paths_file]
sta::redirect_file_begin $paths_file
puts "# Reset-to-port paths of $db, written by scripts/reset_timing.tcl"
foreach corner {slow fast} {
  foreach reset $resets {
    foreach port $ports {
      puts "### $corner $reset -> $port"
      report_checks -path_delay max -corner $corner -fall_from [get_ports $reset] -fall_to [get_ports $port] \
        -format full -fields {slew cap fanout} -digits 1
    }
  }
}
sta::redirect_file_end

# The registers behind the synchronizers. The interface has a reset that
# falls 800 ps or more before a rising edge of a clock at its port act at
# that edge. Apart from the synchronizers, the block's flip-flops have
# synchronous resets, which the reset reaches as data through a
# synchronizer's clear, so neither the constraints nor sign-off time it.
# Here each reset falls the bound before an edge of both clocks (an input
# delay of the period less the bound, on clocks of 10 ns that exist only for
# this), and the worst setup path from that fall to a register's data input
# must meet, with the capture clock's insertion through the routed tree. This
# comes after the ports, whose paths would otherwise start from these clocks.
set period 10000
create_clock -name reset_timing_clk -period $period [get_ports clk]
create_clock -name reset_timing_fab_clk -period $period [get_ports fab_clk]
set_propagated_clock [all_clocks]
foreach reset $resets {
  set_input_delay -clock reset_timing_clk [expr {$period - $limit_ps}] [get_ports $reset]
  set_input_delay -clock reset_timing_fab_clk [expr {$period - $limit_ps}] [get_ports $reset] -add_delay
}
set data_pins [all_registers -data_pins]
set worst_paths {}
foreach corner {slow fast} {
  foreach reset $resets {
    set paths [find_timing_paths -path_delay max -corner $corner -sort_by_slack -fall_from [get_ports $reset] -to $data_pins]
    if {[llength $paths] == 0} {
      puts [format "FAIL  %-4s %-9s -> registers no path to any register's data input" $corner $reset]
      incr unmeasured
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set end [get_full_name [get_property $path endpoint]]
    set verdict ok
    if {$slack < 0} {
      set verdict FAIL
      incr misses
    }
    puts [format "%-4s  %-4s %-9s -> registers %6.1f ps from the fall, slack %.1f at the edge %d ps later (%s)" \
      $verdict $corner $reset [expr {[get_property $path arrival] - ($period - $limit_ps)}] $slack $limit_ps $end]
    lappend worst_paths $corner $reset $end
  }
}
sta::redirect_file_append_begin $paths_file
foreach {corner reset end} $worst_paths {
  puts "### $corner $reset -> registers, the edge $limit_ps ps after the fall"
  report_checks -path_delay max -corner $corner -fall_from [get_ports $reset] -to [get_pins $end] \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1
}
sta::redirect_file_end

puts "paths in $paths_file"

if {$unmeasured} {
  exit 2
}
if {$misses} {
  exit 1
}
