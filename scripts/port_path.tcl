# Paths to an output port at one corner, as the timing models see them
# Run in the layout tool with PORT_PATH_OUT (such as build/ncs), PORT_PATH_CORNER
# (ss or ff) and PORT_PATH_PORT set.
set out $::env(PORT_PATH_OUT)
set corner $::env(PORT_PATH_CORNER)
set port $::env(PORT_PATH_PORT)
source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count 2

switch $corner {
  ss { set libs $slow_libs }
  ff { set libs [string map {_SS_ _FF_} $slow_libs] }
}
foreach lib $libs {
  read_liberty $lib
}
read_db $out/final/ncs.odb

set ::clock_tree_built 1
worst_slack -max
read_sdc $out/views_work/func_model.sdc
read_spef $out/final/ncs.spef

set fields {slew cap input_pins nets fanout}

# With the constraints' own 10 fF on every output
puts "### load 10 fF, min"
report_checks -path_delay min -to [get_ports $port] -format full_clock_expanded -fields $fields -digits 2 -group_path_count 2 -endpoint_path_count 2
puts "### load 10 fF, max"
report_checks -path_delay max -to [get_ports $port] -format full_clock_expanded -fields $fields -digits 2

# First entry of the model's tables: no load beyond the block's own net and
# no derates, which the model writer leaves out
set_load 0 [get_ports $port]
unset_timing_derate
foreach edge {fall rise} {
  puts "### model conditions, min, $edge"
  report_checks -path_delay min -${edge}_to [get_ports $port] -format full_clock_expanded -fields $fields -digits 2
  puts "### model conditions, max, $edge"
  report_checks -path_delay max -${edge}_to [get_ports $port] -format full_clock_expanded -fields $fields -digits 2
}

# Launching register and the net at the port
set net [get_nets -of_objects [get_ports $port]]
puts "### net [get_full_name $net]"
report_net -digits 2 [get_full_name $net]

# Places of the cells on the path, the port pin and the routed wire of each
# data net, in um
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set path [lindex [find_timing_paths -path_delay min -to [get_ports $port]] 0]
set seen {}
foreach point [get_property $path points] {
  set pin [get_property $point pin]
  set name [get_full_name $pin]
  if {![string match */* $name]} continue
  set inst [get_full_name [get_property $pin instance]]
  set dbinst [$block findInst $inst]
  if {$inst ni $seen} {
    lappend seen $inst
    lassign [$dbinst getLocation] x y
    puts [format "place %-36s %-20s %8.3f %8.3f %s" $inst [[$dbinst getMaster] getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$dbinst getOrient]]
  }
  if {[get_property $pin direction] eq "output"} {
    set dbnet [$block findNet [get_full_name [get_property $pin net]]]
    set wire [$dbnet getWire]
    puts [format "wire %-20s %.2f um, %d pins" [$dbnet getName] [expr {double([$wire getLength]) / $dbu}] [llength [$dbnet getITerms]]]
  }
}
foreach bpin [[$block findBTerm $port] getBPins] {
  foreach box [$bpin getBoxes] {
    puts [format "port %s %s %.3f %.3f" $port [[$box getTechLayer] getName] \
      [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
  }
}
