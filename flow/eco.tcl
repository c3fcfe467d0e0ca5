# Setup and hold ECO on the routed database, timed on extracted parasitics
source [file join [file dirname [info script]] corners.tcl]

set reports $out/route/reports
file mkdir $reports
read_db $out/route/ncs.odb
set ::clock_tree_built 1
use_wire_rc
set_dont_use $dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# What counts as a miss here. Setup is a miss only below zero, because the
# margin that repair aims at before routing is a goal and not a limit, and
# hold keeps the margin of repair after global route.
set setup_margin 0
set hold_margin 5
if {[info exists eco_hold_margin]} {
  set hold_margin $eco_hold_margin
}
set mode_files [dict create func $::env(FLOW_REPORT_SDC) shift constraints/shift.sdc flow $::env(FLOW_SDC)]

# Fillers come in the finish stage, so none may be here yet
set fillers 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    incr fillers
  }
}
if {$fillers > 0} {
  error "$fillers fillers in $out/route/ncs.odb, which the ECO would have to remove first"
}

# Constraints of one mode
# A session holds one set of constraints, so each mode is read over the one
# before. The clocks go first, and with them the exceptions, port delays and
# uncertainties that name them, and the derates, because the port budgets are
# taken from clock arrivals before the file sets the derates again. What is
# left, the case analysis of scan_en and test_mode, the port drives and loads
# and the reset ports' exceptions, the next file sets anew.
proc read_mode {mode} {
  global out mode_files
  set sdc [dict get $mode_files $mode]
  set log $out/logs/eco_sdc_$mode.log
  worst_slack -max
  delete_clock -all
  unset_timing_derate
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

# Worst and total slack, and the endpoints under each margin, by corner
proc mode_slacks {} {
  global setup_margin hold_margin
  set slacks {}
  foreach corner {slow fast} {
    set figures {}
    foreach {side margin} [list max $setup_margin min $hold_margin] {
      set misses [llength [find_timing_paths -path_delay $side -scenes $corner \
        -slack_max [expr {$margin - 0.0001}] -group_path_count 100000 -endpoint_path_count 1]]
      lappend figures [worst_slack -$side -corner $corner] [total_negative_slack -$side -corner $corner] $misses
    }
    dict set slacks $corner $figures
  }
  return $slacks
}

proc slack_line {stage mode slacks} {
  dict for {corner figures} $slacks {
    lassign $figures setup_wns setup_tns setup_misses hold_wns hold_tns hold_misses
    puts [format "flow: %s, %s at %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f; %d setup and %d hold endpoints under the margins" \
      $stage $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $setup_misses $hold_misses]
  }
}

proc mode_misses {slacks} {
  set setup 0
  set hold 0
  dict for {corner figures} $slacks {
    incr setup [lindex $figures 2]
    incr hold [lindex $figures 5]
  }
  list $setup $hold
}

# Parasitics
# The kit has one set of extraction rules, which serves both corners.
proc extract_and_read {spef} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

define_process_corner -ext_model_index 0 X
extract_and_read $out/route/ncs.spef

# Check that shift leaves nothing behind in func
# func is read once more after shift and must come out as written the first
# time. A command in func alone would still reach shift unseen.
read_mode func
write_sdc $out/logs/eco_func_first.sdc
read_mode shift
read_mode func
write_sdc $out/logs/eco_func_again.sdc
set handle [open $out/logs/eco_func_first.sdc]
set first [read $handle]
close $handle
set handle [open $out/logs/eco_func_again.sdc]
set again [read $handle]
close $handle
if {$first ne $again} {
  error "func read over shift differs from func alone ($out/logs/eco_func_first.sdc, $out/logs/eco_func_again.sdc)"
}

# Timing before
set before {}
set misses 0
foreach mode {func shift} {
  read_mode $mode
  set slacks [mode_slacks]
  slack_line before $mode $slacks
  dict set before $mode $slacks
  incr misses [tcl::mathop::+ {*}[mode_misses $slacks]]
}

proc slack_table {handle title slacks} {
  puts $handle $title
  puts $handle [format "%-6s %-6s %10s %10s %8s %10s %10s %8s" mode corner "setup WNS" "setup TNS" misses \
    "hold WNS" "hold TNS" misses]
  dict for {mode corners} $slacks {
    dict for {corner figures} $corners {
      puts $handle [format "%-6s %-6s %10.1f %10.1f %8d %10.1f %10.1f %8d" $mode $corner {*}$figures]
    }
  }
  puts $handle ""
}

set report [open $reports/eco.rpt w]
puts $report "ECO of the routed ncs: setup and hold at SS and FF in modes func ([file tail [dict get $mode_files func]])"
puts $report "and shift ([file tail [dict get $mode_files shift]]), parasitics extracted with the kit's rules"
puts $report "Setup margin $setup_margin ps, hold margin $hold_margin ps; slack in ps, misses are endpoints under the margin"
puts $report ""

# Cells with master, place and connections
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $pins]
  }
  return $states
}

global_route -start_incremental
set cells_before [cell_states]

# Electrical limits with scan_en free
# In both modes scan_en is a constant, so its buffer tree has no slew there,
# while sign-off checks it. The flow's own constraints leave it free. Where a
# settings file gives eco_slew_margin (percent), repair_design fixes slew and
# capacitance with that margin, which covers sign-off's maximum-RC extraction.
set electrical_changes 0
if {[info exists eco_slew_margin] && $eco_slew_margin ne ""} {
  read_mode flow
  unset_case_analysis [get_ports {scan_en test_mode}]
  set limits_before [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
  set limits_after [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  dict for {name state} [cell_states] {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
      incr electrical_changes
    }
  }
  set line [format "with scan_en free, %d slew and %d capacitance violations before, %d and %d after a repair at %s%% margin; %d cells added or changed" \
    {*}$limits_before {*}$limits_after $eco_slew_margin $electrical_changes]
  puts "flow: $line"
  puts $report "Electrical limits: $line"
  puts $report ""
}

# Input ports that meet logic
# Sign-off wants a buffer between every input port and the logic, and repair
# can move loads onto a port's net past the buffer that stood there. A
# settings file asks for the check with eco_port_buffers; the released
# layouts predate it and keep their databases. The clock ports feed their
# trees' roots, and scan_en and test_mode are held by case analysis in
# function, so those are left out.
proc port_logic_loads {} {
  if {![info exists ::eco_port_buffers] || !$::eco_port_buffers} {
    return {}
  }
  set found {}
  foreach port [get_ports -quiet [all_inputs]] {
    set name [get_full_name $port]
    if {$name in {clk fab_clk scan_en test_mode}} {
      continue
    }
    set loads {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"] {
      if {![string match BUF* [get_property [get_property $pin instance] ref_name]]} {
        lappend loads [get_full_name $pin]
      }
    }
    if {[llength $loads]} {
      dict set found $name $loads
    }
  }
  return $found
}
if {[info exists eco_port_buffers] && $eco_port_buffers} {
  read_mode func
}
set port_loads [port_logic_loads]
dict for {name loads} $port_loads {
  puts "flow: port $name meets logic at [llength $loads] pins ([join $loads {, }])"
}

# Nothing to do
# The routed database is copied as it is, so that the later stages see the
# same file.
if {$misses == 0 && $electrical_changes == 0 && [dict size $port_loads] == 0} {
  puts $report "no change: every endpoint meets its margin in both modes at both corners"
  puts $report ""
  slack_table $report "Slack read" $before
  close $report
  file copy -force $out/route/ncs.odb $out/route/eco.odb
  puts "flow: no change, route/ncs.odb copied to route/eco.odb"
  exit
}

# Size and pin shapes of a master, equal for the flavours of one cell
proc pin_shapes {name} {
  set master [[ord::get_db] findMaster $name]
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  list [$master getWidth] [$master getHeight] [lsort $shapes]
}

# Worst setup slack at a pin at a corner
proc setup_slack {pin corner} {
  set worst 1e30
  foreach path_end [find_timing_paths -path_delay max -scenes $corner -to [get_pins $pin]] {
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  return $worst
}

# Repair, mode by mode
# Hold repair can leave a few endpoints (RSZ-0064). Each of those that has
# setup slack to spare then gets a slow buffer in front of its pin. The
# buffer takes about 32 ps at SS on such a pin, so 60 ps of setup slack are
# asked for.
set hold_buffer BUFx2_ASAP7_75t_R
set hold_buffer_room 60
set hold_patches {}
foreach mode {func shift} {
  read_mode $mode
  lassign [mode_misses [mode_slacks]] setup hold
  if {$setup > 0} {
    repair_timing -setup -setup_margin $setup_margin
    lassign [mode_misses [mode_slacks]] setup hold
  }
  if {$hold == 0} {
    continue
  }
  repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_options]
  set pins {}
  foreach corner {slow fast} {
    foreach path_end [find_timing_paths -path_delay min -scenes $corner \
        -slack_max [expr {$hold_margin - 0.0001}] -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_full_name [[$path_end path] pin]]
      if {$pin ni $pins && [llength [get_pins -quiet $pin]]} {
        lappend pins $pin
      }
    }
  }
  set pins [lmap pin $pins {
    if {min([setup_slack $pin slow], [setup_slack $pin fast]) <= $hold_buffer_room} continue
    set pin
  }]
  foreach pin $pins {
    insert_buffer -buffer_cell $hold_buffer -load_pins [list $pin] -buffer_name eco_hold -net_name eco_hold
    lappend hold_patches $pin
  }
}

# Each port that meets logic gets a buffer in front of those loads
set port_buffers 0
dict for {name loads} [port_logic_loads] {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $loads -buffer_name eco_port -net_name eco_port
  incr port_buffers
}

# Legalize the new and changed cells alone
# Every other placed cell is locked while the placer runs, and placed again
# after it.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    dict set changed $name 1
    continue
  }
  lassign [dict get $cells_before $name] master x y
  if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne [list $x $y]} {
    dict set changed $name 1
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
file delete $reports/eco_placement.rpt
check_placement -verbose -report_file_name $reports/eco_placement.rpt
global_connect
set cells_after [cell_states]

# What changed
set added {}
set resized {}
set moved {}
set removed {}
set nets {}
dict for {name state} $cells_after {
  lassign $state master x y orient pins
  if {![dict exists $cells_before $name]} {
    lappend added [list $name $master $x $y]
    foreach {pin net} $pins {
      dict set nets $net 1
    }
    continue
  }
  lassign [dict get $cells_before $name] old_master old_x old_y old_orient old_pins
  set reroute 0
  if {$master ne $old_master} {
    lappend resized [list $name $old_master $master]
    if {[pin_shapes $master] ne [pin_shapes $old_master]} {
      set reroute 1
    }
  }
  if {$x != $old_x || $y != $old_y || $orient ne $old_orient} {
    lappend moved [list $name $master $old_x $old_y $x $y]
    set reroute 1
  }
  if {$reroute} {
    foreach {pin net} [concat $pins $old_pins] {
      dict set nets $net 1
    }
    continue
  }
  # A cell in place keeps the wires of the pins whose net stayed
  foreach {pin net} $pins {
    if {![dict exists $old_pins $pin] || [dict get $old_pins $pin] ne $net} {
      dict set nets $net 1
    }
  }
  foreach {pin net} $old_pins {
    if {![dict exists $pins $pin] || [dict get $pins $pin] ne $net} {
      dict set nets $net 1
    }
  }
}
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} {
    lassign $state master x y orient pins
    lappend removed [list $name $master]
    foreach {pin net} $pins {
      dict set nets $net 1
    }
  }
}

# Wires of the nets whose pins changed or moved
set rerouted {}
foreach name [lsort [dict keys $nets]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  lappend rerouted $name
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts [format "flow: %d cells added, %d resized, %d moved, %d removed, %d hold buffers at pins, %d port buffers; %d nets to route again" \
  [llength $added] [llength $resized] [llength $moved] [llength $removed] [llength $hold_patches] $port_buffers [llength $rerouted]]

# Detailed route
# On a routed block the router can stop with DRT-1231, a pin without access,
# on a net that the edits did not touch. That net's wires are destroyed too
# and the route is run again.
set route_runs 0
set access_nets {}
while {1} {
  incr route_runs
  set log $out/logs/eco_route_$route_runs.log
  log_begin $log
  set failed [catch {detailed_route -output_drc $reports/eco_drc.rpt -verbose 1} message]
  log_end
  if {!$failed} {
    break
  }
  set handle [open $log]
  set text "[read $handle]\n$message"
  close $handle
  if {![string match *DRT-1231* $text] || $route_runs > 3} {
    error "detailed route: $message"
  }
  set found 0
  foreach {match name} [regexp -all -inline {No access point for (\S+)\.\s} $text] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      continue
    }
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net eq "NULL" || [$net getName] in $rerouted || [$net getName] in $access_nets} {
      continue
    }
    lappend access_nets [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr found
  }
  if {$found == 0} {
    error "detailed route stopped on DRT-1231 with no pin or net left to free: $message"
  }
  puts "flow: DRT-1231 on $found nets that the ECO did not touch, their wires destroyed and the route run again"
}
set violations [detailed_route_num_drvs]
puts "flow: $violations router violations after $route_runs routes"

# The database is written before extraction, as in the finish stage
write_db $out/route/eco.odb

# Timing after
extract_and_read $out/route/eco.spef
set after {}
set misses 0
foreach mode {func shift} {
  read_mode $mode
  set slacks [mode_slacks]
  slack_line after $mode $slacks
  dict set after $mode $slacks
  incr misses [tcl::mathop::+ {*}[mode_misses $slacks]]
}
puts "flow: $misses endpoint misses left over both modes and corners"

# Report
slack_table $report "Slack before" $before
slack_table $report "Slack after" $after
proc microns {value} {
  format %.3f [expr {double($value) / $::dbu}]
}
puts $report "Cells added: [llength $added]"
foreach item [lsort -index 0 $added] {
  lassign $item name master x y
  puts $report [format "  %-60s %-24s at %s %s" $name $master [microns $x] [microns $y]]
}
puts $report "Cells resized: [llength $resized]"
foreach item [lsort -index 0 $resized] {
  puts $report [format "  %-60s %-24s to %s" {*}$item]
}
puts $report "Cells moved: [llength $moved]"
foreach item [lsort -index 0 $moved] {
  lassign $item name master old_x old_y x y
  puts $report [format "  %-60s %-24s from %s %s to %s %s" $name $master \
    [microns $old_x] [microns $old_y] [microns $x] [microns $y]]
}
puts $report "Cells removed: [llength $removed]"
foreach item [lsort -index 0 $removed] {
  puts $report [format "  %-60s %s" {*}$item]
}
if {[info exists eco_port_buffers] && $eco_port_buffers} {
  puts $report "Buffers put in front of logic that met an input port: $port_buffers"
}
puts $report "Hold buffers put in front of pins that hold repair left: [llength $hold_patches]"
foreach pin $hold_patches {
  puts $report "  $pin"
}
puts $report "Nets routed again: [llength $rerouted], and [llength $access_nets] more after DRT-1231"
foreach name [concat $rerouted $access_nets] {
  puts $report "  $name"
}
puts $report ""
puts $report "Router: $violations violations after $route_runs runs, listed in [file tail $reports/eco_drc.rpt]"
close $report

if {$violations > 0} {
  error "detailed route left $violations violations, listed in $reports/eco_drc.rpt"
}
