# Power grid: M1/M2 rails, M5/M6 straps (also over the macros), M7 to M9 mesh
source [file join [file dirname [info script]] open.tcl]

read_db $out/floorplan/1_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, with the block's supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 21.6 -offset 2.7
# M8 and M9 carry supply alone, so their half pitch costs no signal track and
# puts a strap of each net over the transform store at the east edge.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.7

# pdngen's own via arrays between M6 and M7, and between M8 and M9, stand
# closer than the cut spacing rules allow, hence the cut pitches.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros: their supply pins are M4 bars across the whole width. M7 straps
# of their own reach the M8 mesh, since the core's M7 pitch is wider than
# the narrow transform store. They are as wide as the core's and twice as
# dense as M5 and M6 over the macros, because the macros draw two thirds of
# the block's power through them.
# A configuration with other macros lists them (pdn_macro_cells).
set macro_cells {fakeram_256x64 fakeram7_256x32}
if {[info exists pdn_macro_cells]} {
  set macro_cells $pdn_macro_cells
}
define_pdn_grid -name macros -macro -cells $macro_cells \
  -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 0.128 -pitch 3.6 -offset 2.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid macros -layers {M7 M8}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $out/logs/pdn_$net.rpt
}
check_supply_pins

write_db $out/floorplan/2_pdn.odb
write_def $out/floorplan/2_pdn.def
