# Map of a globally routed database by region: routing demand against track
# supply on the horizontal and vertical layers, and cell utilization, with the
# unit that holds most cell area in each region.
#
# Inputs: REGION_MAP_DB (a database with global routes), REGION_MAP_OUT (the
# report), REGION_MAP_COLUMNS and REGION_MAP_ROWS (default 10 and 7), and
# FLOW_OUT for the logs.
#
# Demand is counted from the router's guides: a guide on a layer adds one
# track to each gcell that it covers along the layer's direction, and a guide
# of one gcell (a via stack or a pin's access) adds one too. Supply is the
# layer's tracks through the region less what the macros block (M1 to M4 over
# each macro) and less the supply straps' share of the tracks on M5 to M7.
# Both are estimates; the router's own table (the global route log) is the
# reference for overflow, and this map says where demand lies. M1 carries no
# signal routes and is left out.
source [file join [file dirname [info script]] .. flow settings.tcl]
set out $::env(FLOW_OUT)
file mkdir $out/logs

proc setting {name default} {
  if {[info exists ::env(REGION_MAP_$name)] && $::env(REGION_MAP_$name) ne ""} {
    return $::env(REGION_MAP_$name)
  }
  return $default
}
set columns [setting COLUMNS 10]
set rows [setting ROWS 7]
set report_file $::env(REGION_MAP_OUT)

read_db $::env(REGION_MAP_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set x0 [$core xMin]
set y0 [$core yMin]
set width [expr {[$core xMax] - $x0}]
set height [expr {[$core yMax] - $y0}]

proc region_of {x y} {
  global x0 y0 width height columns rows
  set column [expr {int(double($x - $x0) * $columns / $width)}]
  set row [expr {int(double($y - $y0) * $rows / $height)}]
  list [expr {min(max($column, 0), $columns - 1)}] [expr {min(max($row, 0), $rows - 1)}]
}

# Layers M2 to M7 and their directions
set layers {}
foreach name {M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  lappend layers $name
  set direction($name) [expr {[$layer getDirection] eq "HORIZONTAL" ? "H" : "V"}]
  set pitch($name) [$layer getPitch]
}

# Gcells
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "no gcell grid in $::env(REGION_MAP_DB): not globally routed"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
if {[llength $grid_x] < 2 || [llength $grid_y] < 2} {
  error "no gcell grid in $::env(REGION_MAP_DB): not globally routed"
}
set gcell_w [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set gcell_h [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]

# Demand from guides, by region and direction
array set demand {}
set guides 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  foreach guide [$net getGuides] {
    set name [[$guide getLayer] getName]
    if {![info exists direction($name)]} {
      continue
    }
    incr guides
    set box [$guide getBox]
    set dir $direction($name)
    # gcells covered along the layer's direction
    if {$dir eq "H"} {
      set count [expr {max(1, int(round(double([$box xMax] - [$box xMin]) / $gcell_w)))}]
      set step_x $gcell_w
      set step_y 0
    } else {
      set count [expr {max(1, int(round(double([$box yMax] - [$box yMin]) / $gcell_h)))}]
      set step_x 0
      set step_y $gcell_h
    }
    set cx [expr {[$box xMin] + $gcell_w / 2}]
    set cy [expr {[$box yMin] + $gcell_h / 2}]
    for {set i 0} {$i < $count} {incr i} {
      set key [join [region_of [expr {$cx + $i * $step_x}] [expr {$cy + $i * $step_y}]] ,]
      set demand($key,$dir) [expr {[info exists demand($key,$dir)] ? $demand($key,$dir) + 1 : 1}]
    }
  }
}
if {$guides == 0} {
  error "no routing guides in $::env(REGION_MAP_DB): not globally routed"
}

# Supply: tracks a gcell, over the gcells of each region, less blockage
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
# Share of tracks that the supply straps take on M5 to M7 (width and spacing
# over pitch, from the grid's stripes)
set strap_share(M5) [expr {2 * (0.12 + 0.072) / 5.4}]
set strap_share(M6) [expr {2 * (0.288 + 0.096) / 5.4}]
set strap_share(M7) [expr {2 * (0.544 + 0.128) / 21.6}]
array set supply {}
set region_w [expr {double($width) / $columns}]
set region_h [expr {double($height) / $rows}]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set rx0 [expr {$x0 + $column * $region_w}]
    set ry0 [expr {$y0 + $row * $region_h}]
    set rx1 [expr {$rx0 + $region_w}]
    set ry1 [expr {$ry0 + $region_h}]
    # Area of the region under macros
    set blocked 0.0
    foreach box $macros {
      set ox [expr {min($rx1, [$box xMax]) - max($rx0, [$box xMin])}]
      set oy [expr {min($ry1, [$box yMax]) - max($ry0, [$box yMin])}]
      if {$ox > 0 && $oy > 0} {
        set blocked [expr {$blocked + double($ox) * $oy}]
      }
    }
    set open [expr {1.0 - $blocked / ($region_w * $region_h)}]
    foreach name $layers {
      set dir $direction($name)
      # gcells of the region times tracks a gcell
      set gcells [expr {($region_w / $gcell_w) * ($region_h / $gcell_h)}]
      set tracks [expr {double($dir eq "H" ? $gcell_h : $gcell_w) / $pitch($name)}]
      set share 1.0
      if {$name in {M2 M3 M4}} {
        set share $open
      }
      if {[info exists strap_share($name)]} {
        set share [expr {$share * (1.0 - $strap_share($name))}]
      }
      set key "$column,$row,$dir"
      set supply($key) [expr {([info exists supply($key)] ? $supply($key) : 0) + $gcells * $tracks * $share}]
    }
  }
}

# Cells: area by region and unit
array set cell_area {}
array set unit_area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set key [join [region_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] ,]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set cell_area($key) [expr {([info exists cell_area($key)] ? $cell_area($key) : 0) + $area}]
  set unit [lindex [split [$inst getName] ./] 0]
  if {![string match u_* $unit]} {
    set unit top
  }
  set unit_area($key,$unit) [expr {([info exists unit_area($key,$unit)] ? $unit_area($key,$unit) : 0) + $area}]
}

set handle [open $report_file w]
puts $handle "Region map of [file tail $::env(REGION_MAP_DB)]: core split into $columns columns (west to east) and $rows rows (north at the top)"
puts $handle [format "Region %.1f x %.1f um; gcell %.2f x %.2f um; %d guides" [expr {$region_w / $dbu}] [expr {$region_h / $dbu}] \
  [expr {double($gcell_w) / $dbu}] [expr {double($gcell_h) / $dbu}] $guides]
puts $handle "Estimates: demand from the router's guides, supply from the tracks less macros and straps"
foreach {title what} {
  "Horizontal layers (M2, M4, M6): demand as % of supply" H
  "Vertical layers (M3, M5, M7): demand as % of supply" V
  "Cell utilization: cell area as % of the region's free area (macros and their halos taken out)" U
  "Unit with the most cell area in each region" N
} {
  puts $handle ""
  puts $handle $title
  for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set line [format "%2d |" $row]
    for {set column 0} {$column < $columns} {incr column} {
      set key "$column,$row"
      switch $what {
        H - V {
          set used [expr {[info exists demand($key,$what)] ? $demand($key,$what) : 0}]
          set have $supply($key,$what)
          append line [format " %6s" [expr {$have > 0 ? [format %.0f [expr {100.0 * $used / $have}]] : "-"}]]
        }
        U {
          set rx0 [expr {$x0 + $column * $region_w}]
          set ry0 [expr {$y0 + $row * $region_h}]
          set blocked 0.0
          foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set box [$inst getBBox]
            set halo [expr {round($macro_halo * $dbu)}]
            set ox [expr {min($rx0 + $region_w, [$box xMax] + $halo) - max($rx0, [$box xMin] - $halo)}]
            set oy [expr {min($ry0 + $region_h, [$box yMax] + $halo) - max($ry0, [$box yMin] - $halo)}]
            if {$ox > 0 && $oy > 0} {
              set blocked [expr {$blocked + double($ox) * $oy}]
            }
          }
          set free [expr {$region_w * $region_h - $blocked}]
          set used [expr {[info exists cell_area($key)] ? $cell_area($key) : 0}]
          append line [format " %6s" [expr {$free > 0.05 * $region_w * $region_h ? [format %.0f [expr {100.0 * $used / $free}]] : "-"}]]
        }
        N {
          set best "-"
          set most 0
          foreach name [array names unit_area "$key,*"] {
            if {$unit_area($name) > $most} {
              set most $unit_area($name)
              set best [lindex [split $name ,] 2]
            }
          }
          append line [format " %10s" $best]
        }
      }
    }
    puts $handle $line
  }
}
close $handle
puts "flow: region map written to $report_file"
