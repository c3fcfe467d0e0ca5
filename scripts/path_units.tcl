# Worst setup paths of a clock grouped by the unit of their endpoint, on a routed database
source [file join [file dirname [info script]] .. flow corners.tcl]

# Inputs: PATH_UNITS_DB, PATH_UNITS_SPEF and PATH_UNITS_SDC, with FLOW_OUT for the logs.
# PATH_UNITS_LIST names a file for one line a path.
proc setting {name default} {
  if {[info exists ::env(PATH_UNITS_$name)] && $::env(PATH_UNITS_$name) ne ""} {
    return $::env(PATH_UNITS_$name)
  }
  return $default
}
set count [setting COUNT 400]
set clock [setting CLOCK clk]
set corner [setting CORNER slow]

read_db $::env(PATH_UNITS_DB)
set ::clock_tree_built 1
read_constraints $::env(PATH_UNITS_SDC) $out/logs/path_units_sdc.log
use_wire_rc
foreach view {slow fast} {
  read_spef -corner $view $::env(PATH_UNITS_SPEF)
}

proc unit_of {name} {
  set unit [lindex [split $name ./] 0]
  if {![string match u_* $unit]} {
    return top
  }
  return $unit
}

proc flavour {master} {
  switch -glob $master {
    *_ASAP7_75t_SL { return SLVT }
    *_ASAP7_75t_L { return LVT }
    *_ASAP7_75t_R { return RVT }
  }
  return other
}

# Late arrival of the rising clock at the clock pin of the launching cell
proc launch_arrival {start clock corner} {
  set inst [$start instance]
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_register_clock]} {
      with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_full_name $pin]]
      set head "($clock ^) r "
      set at [string first $head $text]
      if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
        return $late
      }
    }
  }
  error "no clock arrival at the launching cell of [get_full_name $start]"
}

# Paths
set ends [find_timing_paths -path_delay max -scene $corner -path_group $clock \
  -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
if {[llength $ends] < $count} {
  error "[llength $ends] paths of $clock, $count asked for"
}
set list ""
set rows {}
foreach path_end $ends {
  set start [$path_end startpoint]
  set end [get_full_name [$path_end endpoint]]
  set launch [launch_arrival $start $clock $corner]
  set previous $launch
  set cell 0.0
  set wire 0.0
  set instances {}
  foreach point [$path_end points] {
    set pin [$point pin]
    set arrival [expr {[$point arrival] * 1e12}]
    if {[get_property $pin direction] eq "output"} {
      set cell [expr {$cell + $arrival - $previous}]
      dict set instances [get_full_name [$pin instance]] [get_property [$pin instance] ref_name]
    } else {
      set wire [expr {$wire + $arrival - $previous}]
    }
    set previous $arrival
  }
  set flavours [dict create SLVT 0 LVT 0 RVT 0 other 0]
  foreach master [dict values $instances] {
    dict incr flavours [flavour $master]
  }
  set row [dict create unit [unit_of $end] slack [expr {[$path_end slack] * 1e12}] \
    cell $cell wire $wire cells [dict size $instances] launch $launch \
    capture [expr {[$path_end target_clk_delay] * 1e12}] crpr [expr {[$path_end crpr] * 1e12}] \
    {*}$flavours]
  lappend rows $row
  dict with row {
    append list [format "%.2f %s %s %.2f %.2f %.2f %.2f %.2f %d %d %d %d %d\n" $slack \
      [get_full_name $start] $end $launch $capture $crpr $cell $wire $cells $SLVT $LVT $RVT $other]
  }
}
if {[setting LIST ""] ne ""} {
  set handle [open [setting LIST ""] w]
  puts -nonewline $handle $list
  close $handle
}

# Table by unit, all paths last
set groups {}
foreach row $rows {
  dict lappend groups [dict get $row unit] $row
  dict lappend groups all $row
}
puts [format "%-11s %5s %8s %7s %6s %6s %5s %5s %5s %7s %7s %5s" unit paths worst cell wire cells \
  SLVT LVT RVT launch capture crpr]
foreach unit [concat [lsort [dict keys [dict remove $groups all]]] all] {
  set members [dict get $groups $unit]
  set sums [dict create]
  set worst inf
  foreach row $members {
    foreach key {cell wire cells launch capture crpr SLVT LVT RVT other} {
      dict set sums $key [expr {([dict exists $sums $key] ? [dict get $sums $key] : 0) + [dict get $row $key]}]
    }
    set worst [expr {min($worst, [dict get $row slack])}]
  }
  set paths [llength $members]
  set total [expr {double([dict get $sums cells])}]
  puts [format "%-11s %5d %8.1f %7.1f %6.1f %6.1f %4.0f%% %4.0f%% %4.0f%% %7.1f %7.1f %5.1f" $unit $paths $worst \
    [expr {[dict get $sums cell] / $paths}] [expr {[dict get $sums wire] / $paths}] [expr {$total / $paths}] \
    [expr {100.0 * [dict get $sums SLVT] / $total}] [expr {100.0 * [dict get $sums LVT] / $total}] \
    [expr {100.0 * [dict get $sums RVT] / $total}] [expr {[dict get $sums launch] / $paths}] \
    [expr {[dict get $sums capture] / $paths}] [expr {[dict get $sums crpr] / $paths}]]
}
