# Synthesis of ncs at the ASAP7 slow corner
# Words: top files.f sdc out_dir lags threads macro.lib...

lassign $argv top file_list sdc out lags threads
set macro_libs [lrange $argv 6 end]
set libs $env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out

set_thread_count $threads

# LVT only; the first library gives the flops, the clock buffers and the units
read_liberty \
    $libs/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    $libs/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
    $libs/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
    $libs/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
    $libs/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz

# Macros last, black boxes with timing
read_liberty {*}$macro_libs

# Barred cells
# DFFHQx4 and the larger DFFHQN have no scan twin that the flow swaps in, so
# every flop is a DFFHQNx1 (SDFHx1 after the swap).
set_dont_use {
    DFFHQx4_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L
    DFFLQNx* DFFLQx4* SDFL* DHLx* DLLx*
    *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
}

# Sources
set sources {}
set list [open $file_list]
foreach line [split [read $list] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    lappend sources $line
}
close $list
read_rtl -top $top -parameter LAGS=$lags {*}$sources

# Registers pair by name with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units keep their cells apart for the report, with logic optimised across
set_keep_hierarchy -all -across -min_size 200

read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 10 > $out/paths.txt
write_netlist -flat -paths $out/$top.v

# Cells and area by unit, macros included
set count {}
set area {}
foreach cell [get_cells *] {
    regexp {^[^./]+} [get_full_name $cell] unit
    if {![string match u_* $unit]} { set unit (top) }
    dict incr count $unit
    set sum [expr {[dict exists $area $unit] ? [dict get $area $unit] : 0.0}]
    dict set area $unit [expr {$sum + [get_property $cell area]}]
}
set report [open $out/units.txt w]
puts $report [format "%-12s %8s %10s" unit cells area_um2]
foreach unit [lsort [dict keys $count]] {
    puts $report [format "%-12s %8d %10.1f" $unit [dict get $count $unit] [dict get $area $unit]]
}
close $report
