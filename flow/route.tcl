# Detailed route on the global routes
source [file join [file dirname [info script]] corners.tcl]

file mkdir $out/route/reports
read_db $out/route/1_global.odb
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC) $out/logs/route_sdc.log
use_wire_rc

detailed_route -output_drc $out/route/reports/drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "flow: $violations router violations"

write_db $out/route/ncs.odb
if {$violations > 0} {
  error "detailed route left $violations violations, listed in $out/route/reports/drc.rpt"
}
