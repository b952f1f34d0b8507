# ============================================================================
# settings.tcl  Flow settings by stage
# ============================================================================

set design    cxl_txll
set results   [expr {[info exists ::env(RESULTS)] ? $::env(RESULTS) : "build/cxl_txll"}]
set kit       build/kit
set threads   [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set synth_period_ps   941
set synth_dont_use    {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set synth_driver      BUFx2_ASAP7_75t_L
set synth_load_ff     3.898
set synth_tie_low     {TIELOx1_ASAP7_75t_L L}
set synth_tie_high    {TIEHIx1_ASAP7_75t_L H}
set synth_buffer      {BUFx2_ASAP7_75t_L A Y}

# Plain flop and its scan twin, both with QN only
set scan_swap {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set scan_enable_port  scan_en

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set core_utilization  0.52
set die_aspect        1.6
set core_margin       2.16
set site              asap7sc7p5t
set pin_file          flow/cxl_txll.pins
set pin_layer         M5
set pin_width         0.024
set pin_length        0.5
set north_pin_pitch   0.192

set macro_master      fakeram_256x128
set macro_channel     14.0
set macro_halo        2.0
set tap_master        TAPCELL_ASAP7_75t_L
set tap_distance      25

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width        0.018
set m5_width          0.12
set m5_spacing        0.072
set m5_pitch          5.4
set m6_width          0.288
set m6_spacing        0.096
set m6_pitch          5.4
set m7_width          0.544
set m7_spacing        0.256
set m7_pitch          10.8
set m8_width          1.6
set m8_spacing        0.8
set m8_pitch          21.6
set m9_width          1.6
set m9_spacing        0.8
set m9_pitch          21.6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density     0.55
set signal_layers     M2-M7
set clock_layers      M4-M7
set place_dont_use    {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# ----------------------------------------------------------------------------
# Clock tree and timing repair
# ----------------------------------------------------------------------------

set cts_buffers       {BUFx12_ASAP7_75t_L}
set cts_root_buffer   BUFx24_ASAP7_75t_L
set clock_wire_layer  M5
set setup_margin      0
set hold_margin       5
set sram_hold_margin  12
set slvt_share_max    32

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route_adjustment  {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set route_congestion_iterations 50
set antenna_rounds    3
set rcx_rules         $kit/platform/rcx_patterns.rules

# ECO rounds run until setup and hold keep these floors on the routed block,
# and repair setup to a margin above them.
set eco_setup_floor   5
set eco_hold_floor    2
set eco_setup_margin  10

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

set fill_cells        {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains       8
set scan_stitched     1
set sync_first_stage  {*.stage1*}

# scan_en tree: a leaf drives 16 enable pins (about 17 fF) and 10 um of wire.
# The target at placement leaves half the 320 ps limit to routing.
set scan_enable_leaf_fanout   16
set scan_enable_branch_fanout 8
set scan_enable_slew_target   160
array set scan_enable_masters {
  root   BUFx16f_ASAP7_75t_L
  trunk  BUFx12f_ASAP7_75t_L
  tap    BUFx8_ASAP7_75t_L
  chain  BUFx12f_ASAP7_75t_L
  branch BUFx8_ASAP7_75t_L
  leaf   BUFx6f_ASAP7_75t_L
}
