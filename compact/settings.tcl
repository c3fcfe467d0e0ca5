# Layout settings of the compact derivative, read after flow/settings.tcl

# Floorplan
# The slot gives at most 26,714 um2 at 1.4 to 1. 495 rows of 0.27 um make a
# core 133.650 um high and a die of 137.970 um with the 2.16 um margin; 1.4
# times that is a die of 193.158 um, a core of 188.838 um (3,497 sites). The
# die is 26,650 um2, the largest on the placement grid within the slot.
set core_size {188.838 133.650}
set utilization 0.576
# Pins in release 1.3's order on each edge, at the derivative's own places
set pin_file compact/pins.csv

# Repair (plan, section "Compact derivative", Cell area recovery)
# Hold: the tool's repair also pads ends that meet the hold margin, and hold
# repaired on the placement's estimate gains 10 to 20 ps once wires are laid,
# so release 1.3's padded ends kept 25 ps of hold at FF on the median. Hold is
# repaired first after global route, on the ends that miss the margin alone,
# and the routed ECO finishes it. Sign-off's extraction read hold at FF 2.2 ps
# under the flow's on the first build, so both aim at 8 ps.
set cts_hold_margin none
set hold_missed_only 1
set route_hold_margin 8
set eco_hold_margin 8
# Repair moved a gate onto fab_rst_n's net past its port buffer on the first
# build, so the routed ECO puts a buffer in front of such loads
set eco_port_buffers 1
# Setup: the trial gained 9 ps from the repaired global route to the routed
# database, and the flow's routed figure read 10 to 14 ps under sign-off's on
# the grade and on the derivative's first build, so after the tree and on
# global routes repair aims at 30 ps, and placement keeps 40.
set cts_setup_margin 30
set route_setup_margin 30

# Spare cells
# Reserve sets beside the sequencer's state and the report framer's valid
# register
set spare_reserve_anchors {u_seq.state[0] u_link.rpt_full}
# The reach follows the derivative's own slack at its control registers (plan,
# section "Compact derivative", Spare cells). Clusters that reach three points
# or fewer take the lone set, every set has an OAI21, and each cluster carries
# a flop for every clock and clock gate whose control registers it reaches.
set spare_reach 15.0
set spare_lone_points 3
set spare_flop_per_gate 1
set spare_base {
  INVx1 2 BUFx2 1 NAND2x1 1 NOR2x1 1 AND2x2 1 OR2x2 1 AO21x1 3 AO22x1 1 OA21x2 1 AOI21x1 1
  OAI21x1 1 XOR2x1 1 XNOR2x1 1
}
set spare_reserve {
  INVx1 11 BUFx2 1 NAND2x1 1 NOR2x1 2 AND2x2 8 OR2x2 1 AND3x1 2 OR3x1 2 AND4x1 7 AO21x1 2
  AO32x1 3 OA21x2 1 OAI21x1 1 AO22x1 1 XOR2x1 1 XNOR2x1 1
}

# Ports
# smp_ready, cmd_ready and rpt_valid are gates with the resets from release
# 1.7 on, and sign-off wants a buffer between logic and a port, so every
# output gets a buffer of its own.
set buffer_outputs 1
