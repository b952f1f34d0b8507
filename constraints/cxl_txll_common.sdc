# ============================================================================
# cxl_txll_common.sdc  Port drive, port load and derates
# ============================================================================

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------

# Each port meets a neighbour's register through up to about 50 um of wire,
# which with the far pin makes 10 fF. An input's driver outside the block
# charges that wire as well as the pin, so the inputs carry the same load as
# the outputs.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 10 [all_inputs]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM has one typical view for every corner, so it gets 10% in place of 5%,
# on its delays and on its own setup and hold checks. A check derate scales
# setup time by the late factor and hold time by the early one, so both are 1.10.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_check 1.10 [get_lib_cells */fakeram_256x128]
