# Layout settings for ncs, by stage

# Kit
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
  $platform/lef/fakeram_256x64.lef \
  $platform/lef/fakeram7_256x32.lef]

# Slow corner (SS, 0.63 V, 100 C)
set slow_libs {}
foreach vt {LVT RVT SLVT} {
  lappend slow_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
lappend slow_libs $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_256x32.lib

# Cells that no step may add. DFFHQx4 has no scan twin, and the x1p and xp
# cells are barred, as in the kit's own flow, to ease routing.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Every run
set threads 8

# Floorplan
set top ncs
set site asap7sc7p5t
set utilization 0.46
set aspect_ratio 1.4
# Outline fixed at RTL freeze, sized by the two settings above from the frozen
# netlist, so that later layout runs keep it.
set core_size {211.896 150.120}
set core_margin 2.16
set macro_halo 2.16
set pair_channel 5.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set row_min_width 5.4

# Pins
set side_pin_layer M4
set edge_pin_layer M5

# Scan
set flop_cell DFFHQNx1_ASAP7_75t_L
set scan_cell SDFHx1_ASAP7_75t_L
set scan_buffer BUFx2_ASAP7_75t_L
# Chains per clock domain, numbered in this order: 0 to 6 on clk, 7 on fab_clk
set scan_chains {clk 7 fab_clk 1}
set scan_band 5.4

# Placement
set place_density 0.62

set signal_layers M2-M7
set clock_layers M4-M7

# Repair
# Setup slack that repair aims at in placement, after the tree and at global
# route. The estimate of a path drops by up to 60 ps from one stage to the
# next, so repair that aims at zero leaves the routed block a margin of chance.
set setup_margin 40
# A buffer in front of every output port, so that logic reading an output
# back takes the net before the buffer and the port's load can't reach it
set buffer_outputs 0
# A buffer behind every input port but the clocks, so that no port drives a
# long wire, whose delay a timing model lumps into the port's capacitance
set buffer_inputs 0

# A speed grade's own settings, named by its make include, come last
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} {
  source $::env(FLOW_GRADE)
}
