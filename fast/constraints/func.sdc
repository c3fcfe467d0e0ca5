# Functional mode of the 1.25 GHz grade
source fast/constraints/clocks_func.sdc

# Scan shift off in operation
set_case_analysis 0 [get_ports scan_en]
# Reset synchronizers in use in operation
set_case_analysis 0 [get_ports test_mode]

source constraints/ports.sdc
source /opt/signoff/sdc.tcl
source constraints/stream.sdc
source constraints/link.sdc

set scan_main_ps 330
set scan_fabric_ps 900
source constraints/scan.sdc

source constraints/crossings.sdc
source fast/constraints/pointers.sdc
source constraints/resets.sdc
source constraints/derates.sdc
