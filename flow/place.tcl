# Global placement, timing-driven at the slow corner
source [file join [file dirname [info script]] open.tcl]

read_db $out/floorplan/ncs.odb
read_constraints $::env(FLOW_SDC) $out/logs/place_global_sdc.log
use_wire_rc
set_dont_use $dont_use

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
puts "flow: [format {WNS %.1f ps, TNS %.1f ps after global placement} [sta::worst_slack -max] [sta::total_negative_slack -max]]"

file mkdir $out/place
write_db $out/place/1_global.odb
