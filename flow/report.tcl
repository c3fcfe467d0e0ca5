# Reports of the placed design: timing in func at the slow corner with ideal
# clocks, macros and supply. The stage fails on an unconstrained endpoint, a
# misplaced macro or an open supply pin.
source [file join [file dirname [info script]] open.tcl]

read_db $out/place/ncs.odb
read_constraints $::env(FLOW_REPORT_SDC) $out/logs/place_report_sdc.log
use_wire_rc
estimate_parasitics -placement

set reports $out/place/reports
file mkdir $reports
set block [ord::get_db_block]
set failures {}

# Timing
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
check_setup -verbose -unconstrained_endpoints > $reports/unconstrained.rpt
set handle [open $reports/unconstrained.rpt]
set listing [read $handle]
close $handle
set unconstrained 0
if {[string trim $listing] ne ""} {
  if {![regexp {There (?:are|is) ([0-9]+) unconstrained endpoints?} $listing -> unconstrained]} {
    error "unconstrained endpoints: unreadable report $reports/unconstrained.rpt"
  }
}

set timing [open $reports/timing.rpt w]
puts $timing "Setup at placement: SS corner, mode func ([file tail $::env(FLOW_REPORT_SDC)]), ideal clocks, wires estimated from placement"
puts $timing ""
puts $timing [format "WNS                      %10.1f ps" $wns]
puts $timing [format "TNS                      %10.1f ps" $tns]
puts $timing [format "Unconstrained endpoints  %10d" $unconstrained]
puts $timing ""
puts $timing "Worst 20 paths"
puts $timing [format "%9s  %-10s  %-60s  %s" "slack ps" unit startpoint endpoint]
set worst {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack] {
  lappend worst [list [$path_end slack] $path_end]
}
foreach item [lrange [lsort -real -index 0 $worst] 0 19] {
  lassign $item slack path_end
  set path [$path_end path]
  set start [get_full_name [[$path start_path] pin]]
  set end [get_full_name [$path pin]]
  set unit [lindex [split $end ./] 0]
  if {![string match u_* $unit]} {
    set unit top
  }
  puts $timing [format "%9s  %-10s  %-60s  %s" [sta::format_time $slack 1] $unit $start $end]
}
close $timing
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} \
  -digits 1 > $reports/paths.rpt
puts "flow: [format {WNS %.1f ps, TNS %.1f ps, %d unconstrained endpoints (func, SS, ideal clocks)} $wns $tns $unconstrained]"
if {$unconstrained > 0} {
  lappend failures "$unconstrained unconstrained endpoints"
}

# Macros: fixed, inside the core, on the manufacturing grid, apart
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {$grid > 1 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
    lappend failures "macro $name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}
puts "flow: [llength $macros] macros checked"

# Supply
if {[catch {check_supply_pins} message]} {
  lappend failures $message
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $reports/grid_$net.rpt} message]} {
    lappend failures "$net grid: $message"
  }
}

if {[llength $failures]} {
  puts [join $failures \n]
  error "placement report: [llength $failures] failures"
}
