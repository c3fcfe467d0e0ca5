# Layout settings of the 1.25 GHz grade, read after flow/settings.tcl

# Floorplan
# Pins at release 1.3's places
set pin_file fast/pins.csv

# Spare cells
# Reserve sets beside the sequencer's state and the report framer's valid
# register
set spare_reserve_anchors {u_seq.state[0] u_link.rpt_full}
# The reach follows the grade's own slack at its control registers: a fix
# 12 um from its register costs about 51 ps at SS, which all but a few of them
# can take above the setup margin. Clusters that reach three points or fewer
# take the lone set, and every set has an OAI21.
set spare_reach 12.0
set spare_lone_points 3
set spare_base {
  INVx1 2 BUFx2 1 NAND2x1 1 NOR2x1 1 AND2x2 1 OR2x2 1 AO21x1 3 AO22x1 1 OA21x2 1 AOI21x1 1
  OAI21x1 1 XOR2x1 1 XNOR2x1 1
}
set spare_reserve {
  INVx1 11 BUFx2 1 NAND2x1 1 NOR2x1 2 AND2x2 8 OR2x2 1 AND3x1 2 OR3x1 2 AND4x1 7 AO21x1 2
  AO32x1 3 OA21x2 1 OAI21x1 1 AO22x1 1 XOR2x1 1 XNOR2x1 1
}

# Routed ECO
# scan_en's buffer tree is timed only with scan_en free, and sign-off's
# maximum-RC extraction read its slew 4% above the flow's (349 against 335 ps
# on the first routed build), so the ECO repairs slew and capacitance with
# 10% to spare.
set eco_slew_margin 10

# Ports
# smp_ready, cmd_ready and rpt_valid are gates with the resets from release
# 1.7 on, and sign-off wants a buffer between logic and a port, so every
# output gets a buffer of its own.
set buffer_outputs 1
