# Global route on M2 to M7, then repair on the global routes
source [file join [file dirname [info script]] corners.tcl]

file mkdir $out/route/reports
read_db $out/cts/ncs.odb
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC) $out/logs/global_route_sdc.log
use_wire_rc
set_dont_use $dont_use

# Capacity kept back for the detailed router
# Every layer is under a quarter full. The one crowded spot is the strip west
# of the middle, where window and subtractor cells fill 57% of a 10 um square
# and the sets' read data crosses it eastwards on the horizontal upper
# layers. With the kit flow's 0.25, and with 0.15 on M4 and M6, one M4 gcell
# edge there stayed a track over, so M4 and M6 keep back 0.1. The wider
# secondary search added 1,400 cells, and in the first, smaller outline one M3
# edge in the same strip was then a track over after repair (capacity 28, usage
# 29), so M3 keeps back 0.15. The present outline was routed only with this.
set_global_routing_layer_adjustment M2-M7 0.2
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.1
set_global_routing_layer_adjustment M6 0.1

log_begin $out/logs/global_route_first.log
global_route -congestion_report_file $out/route/reports/congestion_first.rpt -verbose
log_end
puts "flow: overflow [route_overflow $out/logs/global_route_first.log] after global route"
estimate_parasitics -global_routing
timing_line "global route"

# Repair on the routes, then route again
# Hold keeps a smaller margin here, since the routes are known.
lassign [cell_counts] cells_routed buffers_routed
set hold_margin 5
if {[info exists route_hold_margin]} {
  set hold_margin $route_hold_margin
}
# A settings file may aim setup repair here elsewhere (route_setup_margin, ps)
set stage_setup_margin $setup_margin
if {[info exists route_setup_margin]} {
  set stage_setup_margin $route_setup_margin
}
repair_timing -setup -setup_margin $stage_setup_margin
repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_options]
detailed_placement

log_begin $out/logs/global_route_again.log
global_route -congestion_report_file $out/route/reports/congestion.rpt -verbose
log_end
set overflow [route_overflow $out/logs/global_route_again.log]
puts "flow: overflow $overflow after repair"
lassign [cell_counts] cells buffers
puts [format "flow: repair added %d cells, of which %d buffers, to %d cells in all" \
  [expr {$cells - $cells_routed}] [expr {$buffers - $buffers_routed}] $cells]

file delete $out/route/reports/placement.rpt
check_placement -verbose -report_file_name $out/route/reports/placement.rpt
estimate_parasitics -global_routing
report_clock_figures "global route"
timing_line "repaired global route"

global_connect
write_db $out/route/1_global.odb
# A settings file may let detailed routing take a few edges over the derated
# capacity (route_overflow_limit, with its reason there); the routed stage
# still fails on any violation of the router.
set overflow_limit 0
if {[info exists route_overflow_limit]} {
  set overflow_limit $route_overflow_limit
}
if {$overflow > $overflow_limit} {
  error "global route overflows on $overflow gcell edges, listed in $out/route/reports/congestion.rpt"
}
