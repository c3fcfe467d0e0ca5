# Repair: slew, capacitance and fanout, then setup at the slow corner
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_db $out/place/2_stitch.odb
read_constraints $::env(FLOW_SDC) $out/logs/place_repair_sdc.log
use_wire_rc
set_dont_use $dont_use

if {$buffer_outputs} {
  buffer_ports -outputs -buffer_cell $scan_buffer
  puts "flow: buffers in front of [llength [get_ports -filter direction==output *]] outputs"
}
if {$buffer_inputs} {
  set count [llength [[ord::get_db_block] getInsts]]
  buffer_ports -inputs -buffer_cell $scan_buffer
  puts "flow: buffers behind [expr {[llength [[ord::get_db_block] getInsts]] - $count}] inputs"
}

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

estimate_parasitics -placement
puts "flow: [format {WNS %.1f ps, TNS %.1f ps after repair} [sta::worst_slack -max] [sta::total_negative_slack -max]]"

# Buffer tree of the scan enable
set block [ord::get_db_block]
set nets [list [[$block findBTerm scan_en] getNet]]
set buffers 0
set widest 0
set reached 0
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set loads [lsearch -all -inline -not [$net getITerms] [driver $net]]
  set widest [expr {max($widest, [llength $loads])}]
  foreach iterm $loads {
    set inst [$iterm getInst]
    set output {}
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal]} {
        lappend output $pin
      }
    }
    if {[llength [signal_inputs $inst]] == 1 && [llength $output] == 1 && [kind $inst] eq "logic"} {
      incr buffers
      lappend nets [[lindex $output 0] getNet]
    } else {
      incr reached
    }
  }
}
puts "flow: scan_en reaches $reached pins through $buffers buffers, largest fanout $widest"

write_db $out/place/3_repair.odb
