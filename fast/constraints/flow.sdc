# Functional constraints of the 1.25 GHz grade for synthesis and layout
# scan_en and test_mode are left free, unlike in the sign-off modes, so that
# the shift paths are timed and get hold repair in layout too.
source fast/constraints/clocks_func.sdc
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
