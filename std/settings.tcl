# Layout settings of the 1.125 GHz block in release 1.3's outline, read after
# flow/settings.tcl

# Floorplan
# Pins at release 1.3's places, as the 1.25 GHz grade has them
set pin_file fast/pins.csv

# Placement
# The core is at 46% utilization, but at the flow's target density of 0.62 the
# placer packs the window's read multiplexers between the two macro rows, where
# the global route overflowed two vertical edges by a track after repair. The
# die has the room to spread them.
set place_density 0.55

# Repair
# The first build overflowed one M5 edge by a track after repair at global
# route, in the window's read multiplexers west of set 1, where the repair had
# put 618 hold buffers. Hold is repaired as in the compact derivative (plan,
# section "Compact derivative", Cell area recovery): not after the tree, on
# the ends that miss the margin alone after global route, and finished by the
# routed ECO, each aiming at 8 ps.
set cts_hold_margin none
set hold_missed_only 1
set route_hold_margin 8
set eco_hold_margin 8

# Spare cells
# Reserve sets beside the sequencer's state and the report framer's valid
# register
set spare_reserve_anchors {u_seq.state[0] u_link.rpt_full}
# Release 1.3's reach. Clusters that reach three points or fewer take the lone
# set, every set has an OAI21, and each cluster carries a flop for every clock
# and clock gate whose control registers it reaches.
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

# Routed ECO
# scan_en's buffer tree is timed only with scan_en free, and sign-off's
# extraction read its slew above the flow's on the 1.25 GHz grade, so the ECO
# repairs slew and capacitance with 10% to spare. A gate that repair puts on a
# reset port's net beyond its buffer gets a buffer of its own.
set eco_slew_margin 10
set eco_port_buffers 1

# Ports
# smp_ready, cmd_ready and rpt_valid are gates with the resets from release
# 1.7 on, and sign-off wants a buffer between logic and a port, so every
# output gets a buffer of its own.
set buffer_outputs 1
