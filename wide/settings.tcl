# Layout settings of the wide-window derivative, read after flow/settings.tcl

# Kit
# Each window set is two fakeram_256x128 in place of four fakeram_256x64.
set macro_lefs [list \
  $platform/lef/fakeram_256x128.lef \
  $platform/lef/fakeram7_256x32.lef]
set slow_libs [lmap lib $slow_libs {
  string map {fakeram_256x64.lib fakeram_256x128.lib} $lib
}]

# Floorplan
# The compact derivative's outline: 495 rows of 0.27 um and 3,497 sites, a
# die of 193.158 x 137.970 um (26,650 um2), the largest at 1.4 to 1 within
# the slot of 26,714 um2.
set core_size {188.838 133.650}
set utilization 0.584
set macro_script wide/macros.tcl
# The pin edges of a set face a shared channel. Its 538 pins leave through
# the mouth on M3, M5 and M7 or over the macros on M5 to M7. At the compact
# derivative's 5.04 um the mouth was a track over once the placement moved,
# and 7.04 um still keeps the row west of the test ports.
set window_channel 7.0
# Pins in release 1.3's order on each edge, at the compact derivative's
# places but on the west edge, which moves above the window row
set pin_file wide/pins.csv

# Global route
# With release 1.7's netlist the global route left one to three gcell edges a
# track over their derated capacity after repair, in or above the mouths of
# the window channels, where the macros' pins leave (review, DR-79). The
# router reported free tracks on each, and target densities of 0.60 to 0.62,
# hold repaired after the tree and a lower hold margin each left one to three
# such edges (run record 2026-12-22-reset-handling). Detailed routing takes
# them, and the routed stage still fails on any violation.
set route_overflow_limit 3

# Power grid
set pdn_macro_cells {fakeram_256x128 fakeram7_256x32}

# Repair, as in the compact derivative
# Hold is repaired first after global route, on the ends that miss the margin
# alone, and the routed ECO finishes it, both aimed at 8 ps because sign-off's
# extraction reads hold at FF about 2 ps under the flow's.
set cts_hold_margin none
set hold_missed_only 1
set route_hold_margin 8
set eco_hold_margin 8
# Repair can move a gate onto an input's net past its port buffer, so the
# routed ECO puts a buffer in front of such loads.
set eco_port_buffers 1
# The compact derivative's smp_ready and cmd_ready were read back from their
# port nets, so the model's input setup moved with the top's load on them
# (run record 2026-12-21-model-check). Every output gets a buffer of its own.
set buffer_outputs 1
# The first build's model at SS was 4.3 ps pessimistic in setup and 4.1 ps
# optimistic in hold at smp_data[2], whose port drove 14.7 fF of wire to the
# capture, and the ports with the longest nets differed most. Every input but
# the clocks gets a buffer at its pin.
set buffer_inputs 1
# Setup gains about 9 ps from the repaired global route to the routed
# database, so after the tree and on global routes repair aims at 30 ps, and
# placement keeps 40.
set cts_setup_margin 30
set route_setup_margin 30

# Spare cells, by the compact derivative's rules
# With a fix at the 15 um reach every control register of the base keeps the
# 40 ps margin. Each cluster carries a flop for every clock and clock gate
# whose control registers it reaches.
set spare_reach 15.0
set spare_lone_points 3
set spare_flop_per_gate 1
set spare_base {
  INVx1 2 BUFx2 1 NAND2x1 1 NOR2x1 1 AND2x2 1 OR2x2 1 AO21x1 3 AO22x1 1 OA21x2 1 AOI21x1 1
  OAI21x1 1 XOR2x1 1 XNOR2x1 1
}
# Reserve sets beside the sequencer's state and the report framer's valid
# register
set spare_reserve_anchors {u_seq.state[0] u_link.rpt_full}
set spare_reserve {
  INVx1 11 BUFx2 1 NAND2x1 1 NOR2x1 2 AND2x2 8 OR2x2 1 AND3x1 2 OR3x1 2 AND4x1 7 AO21x1 2
  AO32x1 3 OA21x2 1 OAI21x1 1 AO22x1 1 XOR2x1 1 XNOR2x1 1
}
