# Port slacks of the block's timing models against the routed block, at one
# corner. Run in the layout tool with FLOW_OUT and VIEWS_CORNER (ss or ff),
# first with MODEL_PART=block, which times the routed block with its
# standalone constraints, then with MODEL_PART=model, which times the model in
# a small top and compares. MODEL_LIB names another model. Exits non-zero when
# a port differs by more than the tolerance, lacks a figure without a reason
# below, or can't be measured.
#
# The block reads some output ports back from the port's own net (smp_ready
# and cmd_ready among them), so an input's setup can depend on the load that
# the top puts on an output. A Liberty check has no axis for that, and the
# model writer times the input checks with every output at its
# max_capacitance, the worst case for setup. The block's input setup is timed
# at the same loads. Hold and the outputs stay at the board's load, and the
# input setup at the board's load is shown where it differs by 0.5 ps or more.
#
# Seen to fail on a copy of each model with the clock port's driving cell
# counted into every arc: the drive delay that the constraints give the port
# (6.2 ps on clk and 7.1 ps on fab_clk at SS, 3.6 and 4.0 ps at FF) was added
# to the clock tree and clock-to-output tables and to the hold checks, and
# taken from the setup checks. 118 ports failed at SS and 116 at FF, and both
# runs exited 1. A model written from constraints with set_driving_cell can't
# serve as that bad input, because it comes out byte for byte as the one
# without. A copy of the compact derivative's model at SS with the setup of
# smp_valid lowered to the block's figure at the board's load (6.8 ps rise,
# 5.4 ps fall) failed at that port, optimistic by 6.8 ps.

# Tolerance on each port's setup and hold slack, in ps
# Above the model's own error on the second review's layout (2.3 ps at SS,
# 0.8 ps at FF) and below the drive delay at a clock port (5.2 to 8.3 ps at
# SS, 3.1 to 4.5 ps at FF), by which a model that counts it into every arc is
# off.
set tolerance_ps 3.0

# Ports not compared, with the reason. Each must have a figure in both designs
# or in neither.
set not_compared {
  setup {
    clk "clock port"
    fab_clk "clock port"
    scan_en "held low by case analysis"
    test_mode "held low by case analysis"
    rst_n "bounded ignoring clock latency, which the model's arcs already count"
    fab_rst_n "bounded ignoring clock latency, which the model's arcs already count"
  }
  hold {
    clk "clock port"
    fab_clk "clock port"
    scan_en "held low by case analysis"
    test_mode "held low by case analysis"
    rst_n "no hold check on the port resets"
    fab_rst_n "no hold check on the port resets"
  }
}

proc fail {message} {
  puts "model_check: $message"
  exit 2
}

proc write_text {file text} {
  set handle [open $file w]
  puts -nonewline $handle $text
  close $handle
}

proc read_text {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

proc inline_sdc {file} {
  set text ""
  foreach line [split [read_text $file] \n] {
    if {[regexp {^\s*source\s+((?:fast/)?constraints/\S+)\s*$} $line -> piece]} {
      append text [inline_sdc $piece]
    } else {
      append text $line \n
    }
  }
  return $text
}

# SDC read with every warning a failure, as in the flow
proc read_sdc_strict {sdc log} {
  worst_slack -max
  log_begin $log
  read_sdc $sdc
  log_end
  set warnings [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*$} [read_text $log]]
  if {[llength $warnings]} {
    puts [join $warnings \n]
    fail "warnings while reading $sdc: [llength $warnings]"
  }
}

# {port max_capacitance} of the output pins of a model
proc output_limits {lib} {
  set limits {}
  set pattern {pin\("([^"]+)"\)\s*\{\s*direction : output;[^{}]*max_capacitance : ([-0-9.eE+]+);}
  foreach {match pin limit} [regexp -all -inline $pattern [read_text $lib]] {
    dict set limits $pin $limit
  }
  return $limits
}

proc figure {value} {
  if {[string is double -strict $value] && abs($value) < 1e20} {
    return [format %.1f $value]
  }
  return none
}

# {port {direction setup hold setup_crpr hold_crpr}} of the ports of the
# current design, from the worst path through each
proc port_slacks {} {
  set found {}
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction ni {input output}} {
      continue
    }
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set figures {}
    set credits {}
    foreach delay {max min} {
      set worst none
      set credit 0.0
      foreach end [find_timing_paths $side $port -path_delay $delay] {
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "none" || $slack < $worst} {
          set worst $slack
          set credit [expr {abs([sta::time_sta_ui [$end check_crpr]])}]
        }
      }
      lappend figures [figure $worst]
      lappend credits [expr {$worst eq "none" ? "none" : [format %.1f $credit]}]
    }
    dict set found [get_full_name $port] [concat $direction $figures $credits]
  }
  return $found
}

source [file join [file dirname [info script]] .. flow settings.tcl]

foreach name {FLOW_OUT VIEWS_CORNER MODEL_PART} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set out $::env(FLOW_OUT)
set corner $::env(VIEWS_CORNER)
set part $::env(MODEL_PART)
set work $out/views_work/model_$corner
file mkdir $work
set_thread_count 4

switch $corner {
  ss { set libs $slow_libs }
  ff { set libs [string map {_SS_ _FF_} $slow_libs] }
  default { fail "VIEWS_CORNER must be ss or ff, not $corner" }
}
foreach lib $libs {
  read_liberty $lib
}
set block_file $work/block.txt
set model $out/views/ncs_$corner.lib
if {[info exists ::env(MODEL_LIB)]} {
  set model $::env(MODEL_LIB)
}
if {![file readable $model]} {
  fail "can't read $model"
}

# Routed block
if {$part eq "block"} {
  set sdc $out/views/ncs_func.sdc
  foreach file [list $out/final/ncs.odb $out/final/ncs.spef $sdc] {
    if {![file readable $file]} {
      fail "can't read $file"
    }
  }
  read_db $out/final/ncs.odb
  read_sdc_strict $sdc $work/block_sdc.log
  read_spef $out/final/ncs.spef

  # The registers that the port budgets count from, as the standalone
  # constraints name them
  set references {}
  foreach {match clock pin} [regexp -all -inline {\-clock (\S+) -reference_pin \[get_pins \{([^\}]+)\}\]} [read_text $sdc]] {
    dict set references $clock $pin
  }
  if {[lsort [dict keys $references]] ne {clk fab_clk}} {
    fail "$sdc names reference registers for [lsort [dict keys $references]], not clk and fab_clk"
  }

  set text "# routed ncs at $corner with $sdc, written by scripts/model_check.tcl\n"
  dict for {clock pin} $references {
    set early [get_property [get_pins $pin] arrival_min_rise]
    set late [get_property [get_pins $pin] arrival_max_rise]
    if {[figure $early] eq "none" || [figure $late] eq "none"} {
      fail "no arrival of $clock at $pin"
    }
    append text [format "clock %s %.3f %.3f %s\n" $clock $early $late $pin]
    puts [format "%s at the reference register %s: early %.1f ps, late %.1f ps, mean %.1f ps" \
      $clock $pin $early $late [expr {($early + $late) / 2}]]
  }
  set board_slacks [port_slacks]

  # Input setup with each output at the model's max_capacitance, which counts
  # the port's own net
  set limits [output_limits $model]
  set loads {}
  foreach port [get_ports *] {
    if {[get_property $port direction] ne "output"} {
      continue
    }
    set name [get_full_name $port]
    if {![dict exists $limits $name]} {
      fail "$model gives no max_capacitance for the output $name"
    }
    set_load 0 $port
    set own [get_property [get_nets -of_objects $port] capacitance]
    set load [expr {[dict get $limits $name] - $own}]
    if {$load < 0} {
      fail "$name has [format %.2f $own] fF of its own, over its max_capacitance in $model"
    }
    dict set loads $name $load
  }
  if {![dict size $loads]} {
    fail "the block has no output port"
  }
  dict for {name load} $loads {
    set_load $load [get_ports $name]
  }
  set loaded_slacks [port_slacks]

  dict for {port values} $board_slacks {
    if {[lindex $values 0] eq "input"} {
      set loaded [dict get $loaded_slacks $port]
      append text "board $port [lindex $values 1] [lindex $values 3]\n"
      lset values 1 [lindex $loaded 1]
      lset values 3 [lindex $loaded 3]
    }
    append text "port $port [join $values]\n"
  }
  write_text $block_file $text
  puts [format "model_check: input setup with the outputs at %.1f to %.1f fF" \
    [tcl::mathfunc::min {*}[dict values $loads]] [tcl::mathfunc::max {*}[dict values $loads]]]
  puts "model_check: wrote $block_file"
  exit 0
}

if {$part ne "model"} {
  fail "MODEL_PART must be block or model, not $part"
}

# Figures of the routed block
if {![file readable $block_file]} {
  fail "no figures of the routed block in $block_file, run with MODEL_PART=block first"
}
set latencies {}
set block_slacks {}
set board_setup {}
foreach line [split [read_text $block_file] \n] {
  switch -regexp -- $line {
    {^#} - {^$} {}
    {^clock \S+ \S+ \S+ } { dict set latencies [lindex $line 1] [lrange $line 2 3] }
    {^board \S+ \S+ \S+$} { dict set board_setup [lindex $line 1] [lrange $line 2 3] }
    {^port (\S+ ){5}\S+$} { dict set block_slacks [lindex $line 1] [lrange $line 2 6] }
    default { fail "can't read the line '$line' of $block_file" }
  }
}

foreach port [dict keys $block_slacks] {
  if {[lindex [dict get $block_slacks $port] 0] eq "input" && ![dict exists $board_setup $port]} {
    fail "$block_file has no setup at the board's load for $port, run with MODEL_PART=block again"
  }
}

# Model and top
read_liberty $model
set name [file rootname [file tail $model]]
set cell [get_lib_cells */ncs]
if {[llength $cell] != 1} {
  fail "$model gives [llength $cell] cells named ncs"
}

# The top wires every port of ncs to a top port of the same name
set buses {}
foreach pin [get_lib_pins -of_objects $cell] {
  set pin_name [get_name $pin]
  set direction [get_property $pin direction]
  if {$direction ni {input output}} {
    fail "$pin_name of $model is $direction"
  }
  if {[regexp {^(\w+)\[(\d+)\]$} $pin_name -> base bit]} {
    dict lappend buses $base [list $bit $direction]
  } else {
    dict set buses $pin_name [list [list {} $direction]]
  }
}
set declarations {}
set connections {}
dict for {base bits} $buses {
  set direction [lindex $bits 0 1]
  set range ""
  if {[lindex $bits 0 0] ne ""} {
    set indices [lmap bit $bits { lindex $bit 0 }]
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  }
  lappend declarations "  $direction $range$base;"
  lappend connections "    .$base\($base\)"
}
set top_netlist $work/${name}_top.v
write_text $top_netlist "// Top around the timing model $model, written by scripts/model_check.tcl
module ncs_model_top ([join [dict keys $buses] {, }]);
[join $declarations \n]
  ncs u_ncs (
[join $connections ,\n]
  );
endmodule
"
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_lef $out/views/ncs.lef
read_verilog $top_netlist
link_design ncs_model_top

# Constraints of the top
# The top takes the block's own operating constraints. Each port budget counts
# from a virtual clock that stands for the top's registers, with the early and
# late arrival of the block's reference register as its latency, so that the
# top's tree is balanced to it. The port clocks propagate through the driving
# cell into the model's clock pins, as they do into the block's. A line on
# the block's own cells (a bound between its registers) has nothing to name
# in the top, where the model holds that timing, and is left out.
set text ""
set port_clocks {}
set inside 0
foreach line [split [inline_sdc $::env(FLOW_REPORT_SDC)] \n] {
  if {[regexp {^\s*source\s+/opt/signoff/} $line]} {
    continue
  }
  if {[regexp {\[get_cells\s} $line]} {
    incr inside
    continue
  }
  append text $line \n
  if {[regexp {^\s*create_clock\s+-name\s+(\S+)\s+(.*)\s+\[get_ports\s+\S+\]\s*$} $line -> clock options]} {
    lappend port_clocks $clock
    append text "create_clock -name ${clock}_top $options\n"
  }
}
foreach clock $port_clocks {
  set text [string map [list "\[at_mean_arrival $clock\]" "\[list -clock ${clock}_top\]"] $text]
}
if {[regexp -line {^.*(source|at_mean_arrival|mean_clock_arrival).*$} $text line]} {
  fail "the top's constraints still need another file: $line"
}
append text "\n# Clocks of the top\nset_propagated_clock \[get_clocks {$port_clocks}\]\n"
foreach clock $port_clocks {
  if {![dict exists $latencies $clock]} {
    fail "no latency of $clock in $block_file"
  }
  lassign [dict get $latencies $clock] early late
  append text "set_clock_latency -min $early \[get_clocks ${clock}_top\]\n"
  append text "set_clock_latency -max $late \[get_clocks ${clock}_top\]\n"
}
set top_sdc $work/${name}_top.sdc
write_text $top_sdc "# Constraints of the top around $model, written by scripts/model_check.tcl\n$text"
read_sdc_strict $top_sdc $work/${name}_top_sdc.log
if {$inside} {
  puts "model_check: $inside lines on the block's own cells left out of the top's constraints"
}
set model_slacks [port_slacks]

# Comparison
# The model shares no clock path with the top's registers, so an output loses
# the pessimism removal that the block credits between its reference register
# and the register that drives the output. The block's figure is compared
# without that credit, which is shown.
set model_ports [lsort [dict keys $model_slacks]]
set block_ports [lsort [dict keys $block_slacks]]
set misses 0
foreach port $block_ports {
  if {$port ni $model_ports} {
    puts "FAIL  $port: in the block, not in the model"
    incr misses
  }
}
foreach port $model_ports {
  if {$port ni $block_ports} {
    puts "FAIL  $port: in the model, not in the block"
    incr misses
  }
}

puts "ncs at $corner: port slacks of $model against the routed block, in ps"
puts "diff: the model's slack less the block's without its pessimism removal (crpr), held to $tolerance_ps"
puts "input setup: the block with every output at the model's max_capacitance"
puts [format "%-4s  %-12s %-6s  %7s %7s %5s %6s  %7s %7s %5s %6s" \
  "" port dir setup block crpr diff hold block crpr diff]
set largest {}
foreach port $model_ports {
  if {$port ni $block_ports} {
    continue
  }
  set model_figures [dict get $model_slacks $port]
  set block_figures [dict get $block_slacks $port]
  set verdict ok
  set notes {}
  if {[lindex $model_figures 0] ne [lindex $block_figures 0]} {
    set verdict FAIL
    lappend notes "[lindex $model_figures 0] in the model, [lindex $block_figures 0] in the block"
  }
  set cells {}
  foreach check {setup hold} at {1 2} {
    set model_value [lindex $model_figures $at]
    set block_value [lindex $block_figures $at]
    set credit [lindex $block_figures $at+2]
    set diff -
    if {$model_value ne "none" && $block_value ne "none"} {
      set diff [format %+.1f [expr {$model_value - [lindex $model_figures $at+2] - ($block_value - $credit)}]]
    }
    if {[dict exists $not_compared $check $port]} {
      lappend notes "$check not compared, [dict get $not_compared $check $port]"
      if {($model_value eq "none") != ($block_value eq "none")} {
        set verdict FAIL
        lappend notes "but only one design has a $check figure"
      }
      lappend cells $model_value $block_value $credit [expr {$diff eq "-" ? "-" : "($diff)"}]
      continue
    }
    lappend cells $model_value $block_value $credit $diff
    if {$check eq "setup" && [dict exists $board_setup $port] && $diff ne "-"} {
      lassign [dict get $board_setup $port] board_value board_credit
      if {$board_value ne "none" && abs($board_value - $block_value) >= 0.5} {
        set board_diff [expr {$model_value - [lindex $model_figures 3] - ($board_value - $board_credit)}]
        lappend notes [format "setup at the board's load %s, diff %+.1f" $board_value $board_diff]
      }
    }
    if {$diff eq "-"} {
      set verdict FAIL
      lappend notes "no $check figure in the [expr {$model_value eq "none" ? "model" : "block"}]"
      continue
    }
    if {![dict exists $largest $check] || abs($diff) > abs([lindex [dict get $largest $check] 0])} {
      dict set largest $check [list $diff $port]
    }
    if {abs($diff) > $tolerance_ps} {
      set verdict FAIL
      lappend notes "$check [expr {$diff > 0 ? "optimistic" : "pessimistic"}] by [format %.1f [expr {abs($diff)}]]"
    }
  }
  if {$verdict ne "ok"} {
    incr misses
  }
  puts [format "%-4s  %-12s %-6s  %7s %7s %5s %6s  %7s %7s %5s %6s  %s" \
    $verdict $port [lindex $model_figures 0] {*}$cells [join $notes {, }]]
}
foreach check {setup hold} {
  if {![dict exists $largest $check]} {
    fail "no port has a $check figure to compare"
  }
  lassign [dict get $largest $check] diff port
  puts [format "largest %s difference: %+.1f ps at %s" $check $diff $port]
  foreach port [dict keys [dict get $not_compared $check]] {
    if {$port ni $model_ports} {
      puts "FAIL  $port: not compared in $check, but not a port"
      incr misses
    }
  }
}
if {$misses} {
  puts "model_check: FAIL at $corner, $misses ports beyond $tolerance_ps ps or without a figure"
  exit 1
}
puts "model_check: ok at $corner, [llength $model_ports] ports within $tolerance_ps ps or not compared for the reason given"
