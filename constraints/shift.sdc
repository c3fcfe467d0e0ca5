# Scan shift mode
source constraints/clocks_shift.sdc

# Scan chains shift on every edge
set_case_analysis 1 [get_ports scan_en]
# Reset synchronizers bypassed, resets driven from the ports
set_case_analysis 1 [get_ports test_mode]

source constraints/ports.sdc
source /opt/signoff/sdc.tcl
source constraints/stream.sdc
source constraints/link.sdc

set scan_main_ps 3000
set scan_fabric_ps 3000
source constraints/scan.sdc

source constraints/crossings.sdc
source constraints/resets.sdc
source constraints/derates.sdc
