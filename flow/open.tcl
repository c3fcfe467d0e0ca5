# Common start of every layout stage
source [file join [file dirname [info script]] settings.tcl]

set out $::env(FLOW_OUT)
file mkdir $out/logs
set_thread_count $threads

foreach lib $slow_libs {
  read_liberty $lib
}

# A constraint that matches nothing would leave paths untimed, so every
# warning while the SDC is read stops the stage.
proc read_constraints {sdc log} {
  log_begin $log
  read_sdc $sdc
  log_end
  set handle [open $log]
  set text [read $handle]
  close $handle
  set warnings [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*$} $text]
  if {[llength $warnings]} {
    puts [join $warnings \n]
    error "warnings while reading $sdc: [llength $warnings]"
  }
}

proc use_wire_rc {} {
  global platform signal_layers clock_layers
  source $platform/setRC.tcl
  # The kit gives M8 and M9 no resistance, which the grid's drop analysis
  # needs. These are the extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc check_supply_pins {} {
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $loose]} {
    puts [join [lrange $loose 0 19] \n]
    error "unconnected supply pins: [llength $loose]"
  }
  puts "flow: supply pins all connected"
}
