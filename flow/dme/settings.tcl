# dme layout settings, by stage of the flow

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# Design
set design dme
set design_vts {L R}
set macro_masters {fakeram_256x128 fakeram_256x64}
# The kit ships a second fast SIMPLE RVT view (250407), which sign-off does not read.
set lib_releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
set func_sdc constraints/dme_func.sdc
set shift_sdc constraints/dme_shift.sdc
set mode_sdcs [dict create func $func_sdc shift $shift_sdc]
set tiny_drive_cells {*xp*_ASAP7*}
set dont_use_cells [concat $tiny_drive_cells {*DFFHQx4* *DFFLQ* SDFL* DHL* DLL*}]

# Floorplan
set target_utilization 0.53
set die_aspect 1.4
set core_margin 2.16
set macro_halo 2.16
set pin_channel 12.0
set back_gap 1.08
set south_band 21.6
set east_strip 4.32
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

# Power grid
set grid_pitch_m5 5.4
set grid_pitch_m6 5.4
set grid_pitch_m7 21.6
set grid_pitch_m8 21.6
set grid_pitch_m9 43.2
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114

# Routing
set signal_layers M2-M7
set clock_layers M4-M7

# Placement
set place_density 0.62
set scan_chains 16
# The constraints time chain 15 on pclk and the other chains on clk.
set scan_apb_chain 15
set scan_en_fanout 24
set scan_buffer BUFx4_ASAP7_75t_R

# Clock tree
set clock_buffer BUFx12f_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 30
set clock_trunk_rule clock_trunk
# Each SRAM's clock runs ahead of the clk registers' mean so that its inputs meet hold without
# delay cells. The advance is buffer delay, so it shrinks from SS to FF, and FF binds.
set sram_advance_least 50
set sram_repeater_distance 160
set sram_clock_tap root_net
set sram_hold_buffer_alarm 150
# The registers' extra stage ahead of the SRAM taps is weaker than a tree buffer, which buys
# more advance.
set clock_trunk_delay BUFx4f_ASAP7_75t_L

# Repair
set setup_margin 10
set hold_margin 4
# Extracted wires read hold up to 13 ps worse than the global routes did, at the input ports.
set route_hold_margin 16

# Global and detailed route
# The kit takes 25% off every layer for pin access. Over the SRAMs, which block M1 to M4, M6 is
# the only horizontal layer and there are no pins to reach, so M6 and M7 keep more.
set routing_adjustments {M2-M5 0.25 M6-M7 0.1}
set port_buffer BUFx4f_ASAP7_75t_R
set port_buffers_ahead_of_repair 0
# Ports held by case analysis in both modes need no buffer.
set constant_ports {scan_en test_mode}
set filler_cells {}
foreach vt $design_vts {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${size}_ASAP7_75t_$vt
  }
}
set extraction_rules $platform_dir/rcx_patterns.rules

# Reports
# The left-predictor loop in three register stages: the running minimum into the block's winner,
# the winner through the left predictor's clamp into the next window address, and that address
# into the cache's bank addresses.
set loop_stages {
  {u_sad.tag_offset* u_sad.offset_* u_sad.best_*} {u_sad.best_* u_sad.win_*}
  {u_sad.win_* u_sad.best_*} {u_cand.addr_*}
  {u_cand.addr_*} {u_wcache.bank_address* u_wcache.shift_address* u_wcache.edge_address*}
}

# A speed grade's own settings, read last so that they override the ones above
if {[info exists ::env(GRADE_SETTINGS)]} {
  source $::env(GRADE_SETTINGS)
}
