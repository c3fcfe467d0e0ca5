# Floorplan: outline, macros, rows, taps and pins
source [file join [file dirname [info script]] open.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $::env(FLOW_NETLIST)
link_design $top
read_constraints $::env(FLOW_SDC) $out/logs/floorplan_sdc.log

# Areas from the netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core for the target utilization, die at the target aspect ratio
set site_width 0
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} {
    set site_width [expr {double([$found getWidth]) / $dbu}]
    set row_height [expr {double([$found getHeight]) / $dbu}]
  }
}
# A configuration whose window macros are not the released sets of
# fakeram_256x64 names a script of its own (macro_script) that places every
# macro, in place of the set and store placement below
set own_macros [expr {[info exists macro_script] && $macro_script ne ""}]
if {!$own_macros} {
  set set_master [[ord::get_db] findMaster fakeram_256x64]
  set set_width [expr {double([$set_master getWidth]) / $dbu}]
  set set_height [expr {double([$set_master getHeight]) / $dbu}]
}
set store_master [[ord::get_db] findMaster fakeram7_256x32]
set store_width [expr {double([$store_master getWidth]) / $dbu}]
set store_height [expr {double([$store_master getHeight]) / $dbu}]

# Macro grid. The kit's macro pins sit 0.060 um above a multiple of 0.288 um
# from the macro's origin, so an origin on a multiple of 2.16 um puts every
# pin on an M4 track and the macro on a row boundary. The same step in x
# keeps it on the sites.
set macro_step_y 2.16
set macro_step_x $site_width
set m4_spacing [expr {double([[[ord::get_db_tech] findLayer M4] getSpacing]) / $dbu}]
proc snap {value step direction} {
  set units [expr {$value / $step}]
  if {$direction eq "up"} {
    return [expr {ceil($units - 1e-6) * $step}]
  }
  return [expr {floor($units + 1e-6) * $step}]
}

set needed [expr {($cell_area + $macro_area) / $utilization}]
set slope [expr {2.0 * $core_margin * ($aspect_ratio - 1.0)}]
set core_height [expr {(-$slope + sqrt($slope * $slope + 4.0 * $aspect_ratio * $needed)) / (2.0 * $aspect_ratio)}]

# Within four rows of that height, the one that leaves set 0 closest under
# the top edge
if {!$own_macros} {
  set rows [expr {round($core_height / $row_height)}]
  set best_gap $set_height
  for {set more -4} {$more <= 4} {incr more} {
    set top [expr {$core_margin + ($rows + $more) * $row_height}]
    set gap [expr {$top - $set_height - [snap [expr {$top - $set_height}] $macro_step_y down]}]
    if {$gap < $best_gap - 1e-6} {
      set best_gap $gap
      set core_height [expr {($rows + $more) * $row_height}]
    }
  }
}
set die_height [expr {$core_height + 2.0 * $core_margin}]
set core_width [expr {round(($aspect_ratio * $die_height - 2.0 * $core_margin) / $site_width) * $site_width}]
if {[info exists core_size]} {
  lassign $core_size core_width core_height
  set die_height [expr {$core_height + 2.0 * $core_margin}]
}
set die_width [expr {$core_width + 2.0 * $core_margin}]
set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_margin + $core_width}]
set core_ury [expr {$core_margin + $core_height}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform/openRoad/make_tracks.tcl
set m4_tracks [lrange [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY] 0 1]
set m4_track_origin [lindex $m4_tracks 0]
set m4_track_pitch [expr {[lindex $m4_tracks 1] - [lindex $m4_tracks 0]}]

puts [format "flow: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "flow: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]
puts [format "flow: utilization %.1f %%, aspect ratio %.3f" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] [expr {$die_width / $die_height}]]

proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc put_macro {inst x y orientation} {
  global dbu macro_halo
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBox_create $inst $halo $halo $halo $halo
}

if {$own_macros} {
  source $macro_script
} else {
  # Sets 0 and 1: along the north and south edges from the west corner, in
  # pairs whose pin edges face a shared channel. Set 0 is set 1 mirrored about
  # the horizontal, so that in both sets the clock end of the pin edge faces the
  # core. At the die edge no row would let the macro's clock buffer stand near
  # its pin, and the long wire would clock the macro well after its registers.
  set channels {}
  foreach set_index {0 1} {
    if {$set_index == 0} {
      set y [snap [expr {$core_ury - $set_height}] $macro_step_y down]
      set orientations {R180 MX}
      # Mirrored, the pins leave the M4 tracks, so the set moves down by rows
      # until they are back on them
      set y_units [expr {round($y * $dbu)}]
      set row_units [expr {round($row_height * $dbu)}]
      set pin_box [lindex [[lindex [[lindex [$set_master getMTerms] 0] getMPins] 0] getGeometry] 0]
      set pin_center [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      set rows 0
      while {($y_units + [$set_master getHeight] - $pin_center - $m4_track_origin) % $m4_track_pitch} {
        set y_units [expr {$y_units - $row_units}]
        if {[incr rows] > 16} {
          error "no row puts the pins of a mirrored set 0 on the M4 tracks"
        }
      }
      set y [expr {double($y_units) / $dbu}]
    } else {
      set y [snap $core_lly $macro_step_y up]
      set orientations {MY R0}
    }
    set x $core_llx
    foreach macro {0 1 2 3} {
      set inst [find_macro fakeram_256x64 "*u_window*u_set${set_index}_m${macro}*"]
      if {$macro % 2 == 0} {
        put_macro $inst $x $y [lindex $orientations 0]
        set channel_x [expr {$x + $set_width}]
        set x [snap [expr {$channel_x + $pair_channel}] $macro_step_x up]
        lappend channels [list $channel_x $y $x [expr {$y + $set_height}]]
      } else {
        # Back to back, the pairs' full-size M4 obstructions need the M4 spacing
        # between them, or the router marks every supply bar of both macros.
        put_macro $inst $x $y [lindex $orientations 1]
        set x [snap [expr {$x + $set_width + $m4_spacing}] $macro_step_x up]
      }
    }
    set set_east($set_index) $x
    set set_top($set_index) [expr {$y + $set_height}]
    set set_bottom($set_index) $y
  }

  # The channels are too narrow for rows beside the halos
  foreach channel $channels {
    lassign $channel x1 y1 x2 y2
    create_blockage -region [list $x1 [expr {$y1 - $macro_halo}] $x2 [expr {$y2 + $macro_halo}]]
  }

  # Transform store: stacked at the middle of the east edge, pins facing west
  set middle [expr {($core_lly + $core_ury) / 2.0}]
  set stores {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x32" && [string match "*u_xform*" [$inst getName]]} {
      lappend stores [$inst getName]
    }
  }
  # The stores are placed only once u_xform has them, so that the rest of the
  # flow runs on a netlist without; the floorplan check counts them.
  if {[llength $stores] == 2} {
    set x [snap [expr {$core_urx - $store_width}] $macro_step_x down]
    set y_low [snap [expr {$middle - $store_height}] $macro_step_y down]
    set y_high [snap [expr {$y_low + $store_height}] $macro_step_y up]
    set names [lsort $stores]
    put_macro [$block findInst [lindex $names 0]] $x $y_high R0
    put_macro [$block findInst [lindex $names 1]] $x $y_low R0
  } elseif {[llength $stores] == 0} {
    puts "flow: no fakeram7_256x32 in u_xform, transform store not placed"
  } else {
    error "expected two fakeram7_256x32 in u_xform, found [llength $stores]"
  }
}

# Rows and taps. Row pieces too short to be of use, as in the channels
# between the macros, are dropped.
tapcell -distance $tap_distance \
  -row_min_width $row_min_width \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Pins. Clock and reset in the middle of the west edge, the stream beside
# them between the sets, the link towards the east on the north edge and
# the test ports east of set 1.
set pitch_m4 0.048
if {[info exists pin_file] && $pin_file ne ""} {
  # A speed grade keeps a released layout's pins exactly: each port goes to
  # its place in that release's pin file. clk and rst_n stay fixed, as below,
  # and the rest placed, as the pin placer leaves them.
  set handle [open $pin_file]
  set rows [lsearch -all -inline -not -regexp [split [string trim [read $handle]] \n] {^(#|port,)}]
  close $handle
  set block [ord::get_db_block]
  if {[llength $rows] != [llength [$block getBTerms]]} {
    error "$pin_file lists [llength $rows] ports, the design has [llength [$block getBTerms]]"
  }
  foreach row $rows {
    lassign [split $row ,] port direction edge layer x y
    place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
    if {$port ni {clk rst_n}} {
      foreach bpin [[$block findBTerm $port] getBPins] {
        $bpin setPlacementStatus PLACED
      }
    }
  }
  puts "flow: [llength $rows] pins placed from $pin_file"
} else {
  place_pin -pin_name clk -layer $side_pin_layer -location [list 0 $middle] -force_to_die_boundary
  place_pin -pin_name rst_n -layer $side_pin_layer -location [list 0 [expr {$middle - 4 * $pitch_m4}]] -force_to_die_boundary

  set west_low [expr {$set_top(1) + $macro_halo}]
  set west_high [expr {$set_bottom(0) - $macro_halo}]
  set_io_pin_constraint -pin_names [get_ports smp_*] -region left:$west_low-$west_high

  set link_low [expr {$set_east(0) + 0.4 * ($die_width - $set_east(0))}]
  set link_high [expr {$die_width - 2.0}]
  set_io_pin_constraint -pin_names [get_ports {fab_clk fab_rst_n cmd_* rpt_*}] -region top:$link_low-$link_high

  set test_low [expr {$set_east(1) + $macro_halo + 2.0}]
  set test_high [expr {$test_low + 0.4 * ($die_width - $test_low)}]
  set_io_pin_constraint -pin_names [get_ports {test_mode scan_en scan_in* scan_out*}] -region bottom:$test_low-$test_high

  place_pins -hor_layers $side_pin_layer -ver_layers $edge_pin_layer -min_distance 2 -min_distance_in_tracks
}

file mkdir $out/floorplan
write_db $out/floorplan/1_floorplan.odb
write_def $out/floorplan/1_floorplan.def
