# Detailed placement and the placed views
source [file join [file dirname [info script]] open.tcl]

read_db $out/place/3_repair.odb

file mkdir $out/place/reports
file delete $out/place/reports/placement.rpt
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $out/place/reports/placement.rpt

global_connect
check_supply_pins

write_db $out/place/ncs.odb
write_def $out/place/ncs.def
# Taps have no logic, and no Liberty view for the tools that read the netlist
write_verilog -remove_cells [list $tap_cell] $out/place/ncs.v
