# Fill, the final database and netlist, and timing on extracted parasitics
source [file join [file dirname [info script]] corners.tcl]

set final $out/final
set reports $final/reports
file mkdir $reports
read_db $out/route/eco.odb
set ::clock_tree_built 1
read_constraints $::env(FLOW_REPORT_SDC) $out/logs/finish_sdc.log
use_wire_rc
set block [ord::get_db_block]

# Fill
# Plain fillers only, of each flavour so that a gap takes its neighbours'
# implant: decap cells carry M1 of their own, which can break spacing to the
# routed wires.
set fill_cells {}
foreach flavour {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill_cells
file delete $reports/placement.rpt
check_placement -verbose -report_file_name $reports/placement.rpt
global_connect

set taps 0
set fillers 0
set empty 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $tap_cell} {
    incr taps
  } elseif {$master in $fill_cells} {
    incr fillers
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr empty
    }
  }
}
puts "flow: $fillers fillers, $taps taps kept, $empty supply pins unconnected"

# The final views, written before extraction, which drops the router's patches
write_db $final/ncs.odb
write_def $final/ncs.def
# Taps and fillers have no logic, and no Liberty view for the tools that read
# the netlist
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $final/ncs.v

# Router's check afresh, fill included
drt::check_drc -output_file $reports/drc.rpt
set handle [open $reports/drc.rpt]
set markers [regexp -all -line {^violation type:} [read $handle]]
close $handle
puts "flow: $markers markers in the design rule check"

# Parasitics
# The kit has one set of extraction rules, which serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/ncs.spef
foreach corner {slow fast} {
  read_spef -corner $corner $final/ncs.spef
}

# Reports
report_clock_figures "routed"
timing_line "routed"

set summary [open $reports/summary.rpt w]
puts $summary "Routed ncs in mode func ([file tail $::env(FLOW_REPORT_SDC)]), parasitics extracted with the kit's rules"
puts $summary ""
puts $summary [format "%-28s %10s %10s" "" slow fast]
foreach {label side kind} {
  "setup WNS (ps)" max worst
  "setup TNS (ps)" max total
  "hold WNS (ps)" min worst
  "hold TNS (ps)" min total
} {
  set values {}
  foreach corner {slow fast} {
    if {$kind eq "worst"} {
      lappend values [worst_slack -$side -corner $corner]
    } else {
      lappend values [total_negative_slack -$side -corner $corner]
    }
  }
  puts $summary [format "%-28s %10.1f %10.1f" $label {*}$values]
}
foreach {label side} {"setup endpoints failing" max "hold endpoints failing" min} {
  set values {}
  foreach corner {slow fast} {
    lappend values [llength [find_timing_paths -path_delay $side -scenes $corner -slack_max -0.0001 \
      -group_path_count 100000 -endpoint_path_count 1]]
  }
  puts $summary [format "%-28s %10d %10d" $label {*}$values]
}
foreach {label kind} {"slew violations" slew "capacitance violations" capacitance "fanout violations" fanout} {
  puts $summary [format "%-28s %10d" $label [sta::max_${kind}_violation_count]]
}
set handle [open $out/route/reports/drc.rpt]
set router [regexp -all -line {^violation type:} [read $handle]]
close $handle
puts $summary [format "%-28s %10d" "global route overflow" [route_overflow $out/logs/global_route_again.log]]
puts $summary [format "%-28s %10d" "router violations" $router]
puts $summary [format "%-28s %10d" "design rule markers" $markers]
puts $summary [format "%-28s %10d" "unconnected supply pins" $empty]

lassign [cell_counts] cells buffers
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getName] ni $fill_cells} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / pow([$block getDbUnitsPerMicron], 2)}]
puts $summary [format "%-28s %10d" "cells (no taps or fill)" $cells]
puts $summary [format "%-28s %10d" "buffers among them" $buffers]
puts $summary [format "%-28s %10.1f" "cell area with taps (um2)" $cell_area]
puts $summary [format "%-28s %10.1f" "macro area (um2)" $macro_area]
puts $summary [format "%-28s %10.1f" "utilization (%)" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $summary

report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
report_design_area > $reports/area.rpt

if {$empty > 0} {
  error "$empty supply pins unconnected"
}
