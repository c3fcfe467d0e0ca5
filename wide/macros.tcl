# Macro placement of the wide-window derivative, sourced by the floorplan in
# place of the released sets

set window_master [[ord::get_db] findMaster fakeram_256x128]
set window_width [expr {double([$window_master getWidth]) / $dbu}]
set window_height [expr {double([$window_master getHeight]) / $dbu}]

# Window row: both sets side by side along the south edge from the west
# corner, set 0 west of set 1. Each set is a pair whose pin edges face a
# shared channel (MY and R0), with the clock end of the pin edge at the top,
# at the channel's mouth, where the macro's clock buffer can stand. The pairs
# stand back to back, the M4 spacing apart, so that the full-size M4
# obstructions keep clear.
set y [snap $core_lly $macro_step_y up]
set x $core_llx
set channels {}
foreach set_index {0 1} {
  set west [find_macro fakeram_256x128 "*u_window*u_set${set_index}_m0*"]
  set east [find_macro fakeram_256x128 "*u_window*u_set${set_index}_m1*"]
  put_macro $west $x $y MY
  set channel_x [expr {$x + $window_width}]
  set x [snap [expr {$channel_x + $window_channel}] $macro_step_x up]
  lappend channels [list $channel_x $y $x [expr {$y + $window_height}]]
  put_macro $east $x $y R0
  set x [snap [expr {$x + $window_width + $m4_spacing}] $macro_step_x up]
}
set window_east $x
set window_top [expr {$y + $window_height}]
puts [format "flow: window row x %.3f to %.3f um, y %.3f to %.3f um" $core_llx $window_east $y $window_top]

# No row fits in a channel beside the halos
foreach channel $channels {
  lassign $channel x1 y1 x2 y2
  create_blockage -region [list $x1 [expr {$y1 - $macro_halo}] $x2 [expr {$y2 + $macro_halo}]]
}

# Transform store: stacked at the middle of the east edge, pins facing west
set middle [expr {($core_lly + $core_ury) / 2.0}]
set stores [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x32" || ![string match "*u_xform*" [$inst getName]]} {
    continue
  }
  $inst getName
}]]
if {[llength $stores] != 2} {
  error "expected two fakeram7_256x32 in u_xform, found [llength $stores]"
}
set x [snap [expr {$core_urx - $store_width}] $macro_step_x down]
set y_low [snap [expr {$middle - $store_height}] $macro_step_y down]
set y_high [snap [expr {$y_low + $store_height}] $macro_step_y up]
put_macro [$block findInst [lindex $stores 0]] $x $y_high R0
put_macro [$block findInst [lindex $stores 1]] $x $y_low R0
