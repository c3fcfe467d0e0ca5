# Hand-off views of the routed block at one corner, VIEWS_CORNER ss or ff
source [file join [file dirname [info script]] settings.tcl]

set out $::env(FLOW_OUT)
set corner $::env(VIEWS_CORNER)
set views $out/views
set work $out/views_work
file mkdir $views $work $out/logs

# The views need no parallel work to speak of, so 4 threads leave room for a
# sign-off run beside them.
set_thread_count 4

# One corner a session. With both loaded, the fast model takes the slow
# corner's clock-to-output, which would hide hold misses at the top.
switch $corner {
  ss { set libs $slow_libs }
  ff { set libs [string map {_SS_ _FF_} $slow_libs] }
  default { error "VIEWS_CORNER must be ss or ff, not $corner" }
}
foreach lib $libs {
  read_liberty $lib
}
read_db $out/final/ncs.odb
set block [ord::get_db_block]

# Constraints as one file, with the project's pieces inlined
proc inline_sdc {file} {
  set handle [open $file]
  set lines [split [read -nonewline $handle] \n]
  close $handle
  set text ""
  foreach line $lines {
    if {[regexp {^\s*source\s+((?:fast/)?constraints/\S+)\s*$} $line -> piece]} {
      append text [inline_sdc $piece] \n
    } else {
      append text $line \n
    }
  }
  return $text
}

proc write_text {file text} {
  set handle [open $file w]
  puts -nonewline $handle $text
  close $handle
}

# Model constraints
# A timing model can count the driving cell of the clock port into every arc,
# so the copy that the models are written from has no set_driving_cell. The
# present model writer gave the same model with it, but another may not.
set model_sdc $work/func_model.sdc
set kept {}
set dropped 0
foreach line [split [inline_sdc $::env(FLOW_REPORT_SDC)] \n] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr dropped
  } else {
    lappend kept $line
  }
}
if {!$dropped} {
  error "the func constraints have no set_driving_cell to leave out"
}
write_text $model_sdc "# func constraints without set_driving_cell, written by flow/views.tcl\n[join $kept \n]"

set ::clock_tree_built 1
worst_slack -max
log_begin $out/logs/views_${corner}_sdc.log
read_sdc $model_sdc
log_end
set handle [open $out/logs/views_${corner}_sdc.log]
set warnings [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*$} [read $handle]]
close $handle
if {[llength $warnings]} {
  puts [join $warnings \n]
  error "warnings while reading $model_sdc: [llength $warnings]"
}
read_spef $out/final/ncs.spef

# Timing model
write_timing_model -library_name ncs_$corner -cell_name ncs $views/ncs_$corner.lib
puts "flow: wrote $views/ncs_$corner.lib"

# The corner-free views come from the slow session alone
if {$corner ne "ss"} {
  exit
}

# Constraints for the top
# The port budgets count from the register nearest the mean clock arrival. The
# standalone files name that register's clock pin, chosen at the slow corner,
# and take the clocks as propagated, so that they read no other file.
set references {}
foreach clock {clk fab_clk} {
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "no reference pin for $clock"
  }
  set pin [get_full_name [lindex $words $at+1]]
  dict set references $clock $pin
  puts "flow: port budgets on $clock count from $pin"
}
foreach {mode sdc} [list func $::env(FLOW_REPORT_SDC) shift constraints/shift.sdc] {
  set text [inline_sdc $sdc]
  set text [string map [list "source /opt/signoff/sdc.tcl" "# Clocks through the routed tree\nset_propagated_clock \[all_clocks\]"] $text]
  dict for {clock pin} $references {
    set text [string map [list "\[at_mean_arrival $clock\]" \
      "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"] $text]
  }
  if {[regexp -line {^.*(source|at_mean_arrival|mean_clock_arrival).*$} $text line]} {
    error "the $mode constraints still need another file: $line"
  }
  regsub -all {\n{3,}} $text "\n\n" text
  write_text $views/ncs_$mode.sdc "# $mode constraints of the routed ncs, standalone, written by flow/views.tcl\n$text"
}

# Abstract
# Only the session's copy changes. The straps on M8 become supply pins beside
# those on M9, and the strap wires and vias on M8 and M9 leave, so that the
# abstract closes M1 to M7 over the whole block and leaves M8 and M9 to the
# top apart from the pins.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bpin [lindex [[$block findBTerm $name] getBPins] 0]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getTopLayer] getName] in {M8 M9}} {
          odb::dbSBox_destroy $box
        }
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getName] eq "M8"} {
        odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
      if {[$layer getName] in {M8 M9}} {
        odb::dbSBox_destroy $box
      }
    }
  }
}
write_abstract_lef -bloat_occupied_layers $views/ncs.lef
puts "flow: wrote $views/ncs.lef"

# Pins
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set edges {west 0 north 1 east 2 south 3}
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set boxes [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]]
  if {[llength $boxes] != 1} {
    error "[$bterm getName] has [llength $boxes] pin shapes"
  }
  set box [lindex $boxes 0]
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } else {
    error "[$bterm getName] is on no edge"
  }
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  set along [expr {$edge in {west east} ? $y : $x}]
  set line [format "%s,%s,%s,%s,%.3f,%.3f" [$bterm getName] [string tolower [$bterm getIoType]] \
    $edge [[$box getTechLayer] getName] $x $y]
  lappend rows [list [dict get $edges $edge] $along $line]
}
set rows [lsort -integer -index 0 [lsort -real -index 1 $rows]]
write_text $views/ncs_pins.csv "port,direction,edge,layer,x_um,y_um\n[join [lmap row $rows { lindex $row 2 }] \n]\n"
puts "flow: wrote $views/ncs_pins.csv, [llength $rows] ports"
