# ============================================================================
# cxl_txll_func.sdc  Functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set core_period 941
set ring_period 5000

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk ring_clk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

if {[info exists ::env(SIGNOFF_MODE)]} {
  # Scan enable is low in functional operation. The flow reads this file without
  # it, so that placement and repair also see the shift paths.
  set_case_analysis 0 [get_ports scan_en]
}

source constraints/cxl_txll_common.sdc

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]
set core_half    [expr {0.5 * $core_period}]
set ring_half    [expr {0.5 * $ring_period}]

# Slot input, transaction layer
set slot_inputs  [get_ports {slot_valid slot_link[*] slot_mask[*] slot_data[*]}]
set slot_outputs [get_ports {slot_ready[*] slot_next_link[*]}]
set_input_delay  {*}$core_outside -max 424 $slot_inputs
set_input_delay  {*}$core_outside -min 0   $slot_inputs
set_output_delay {*}$core_outside -max 424 $slot_outputs
set_output_delay {*}$core_outside -min 0   $slot_outputs

# Flit output, ARB/MUX
set flit_inputs  [get_ports {flit_ready[*]}]
set flit_outputs [get_ports {flit_valid flit_link[*] flit_data[*]}]
set_input_delay  {*}$core_outside -max 376 $flit_inputs
set_input_delay  {*}$core_outside -min 0   $flit_inputs
set_output_delay {*}$core_outside -max 376 $flit_outputs
set_output_delay {*}$core_outside -min 0   $flit_outputs

# Receive events
set event_inputs [get_ports {rx_event[*]}]
set_input_delay  {*}$core_outside -max 329 $event_inputs
set_input_delay  {*}$core_outside -min 0   $event_inputs

# Ring
set ring_inputs  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay  {*}$ring_outside -max 2500 $ring_inputs
set_input_delay  {*}$ring_outside -min 0    $ring_inputs
set_output_delay {*}$ring_outside -max 2500 $ring_outputs
set_output_delay {*}$ring_outside -min 0    $ring_outputs

# Scan and resets, half a period
set core_inputs [get_ports {scan_en scan_in[*] core_rst_n}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$core_outside -max $core_half $core_inputs
set_input_delay  {*}$core_outside -min 0          $core_inputs
set_output_delay {*}$core_outside -max $core_half $scan_outputs
set_output_delay {*}$core_outside -min 0          $scan_outputs
set_input_delay  {*}$ring_outside -max $ring_half [get_ports ring_rst_n]
set_input_delay  {*}$ring_outside -min 0          [get_ports ring_rst_n]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# core_rst_n is asynchronous and enters a two-flop synchronizer: bound its wire to one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
# The synchronizer makes a hold check on core_rst_n meaningless.
set_false_path -hold -from [get_ports core_rst_n]
# ring_rst_n is asynchronous and enters a two-flop synchronizer: bound its wire to one ring period.
set_max_delay -ignore_clock_latency $ring_period -from [get_ports ring_rst_n]
# The synchronizer makes a hold check on ring_rst_n meaningless.
set_false_path -hold -from [get_ports ring_rst_n]

# ----------------------------------------------------------------------------
# Crossings between core_clk and ring_clk
# ----------------------------------------------------------------------------

# The clocks are asynchronous. Each core to ring path ends on a synchronizer or on data that a synchronized handshake holds, so its wire is bounded to one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks ring_clk]
# No hold relation exists between the asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Each ring to core path ends on a synchronizer or on data that a synchronized handshake holds, so its wire is bounded to one core period.
# The bound also keeps the skew between request and the ring reset under one core period, which the request synchronizer's two extra stages cover.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks core_clk]
# No hold relation exists between the asynchronous clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
