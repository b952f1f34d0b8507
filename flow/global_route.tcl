# ============================================================================
# global_route.tcl  Global routing and repair on its parasitics
# ============================================================================
source flow/open.tcl
read_db $results/5_cts.odb
read_flow_constraints

source $kit/platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $place_dont_use

foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# First route
# ----------------------------------------------------------------------------

pin_access
global_route -congestion_iterations $route_congestion_iterations \
  -congestion_report_file $results/6_1_grt_congestion.rpt -verbose

estimate_parasitics -global_routing
stage_report 6_1_grt_first

# ----------------------------------------------------------------------------
# Repair on routed parasitics
# ----------------------------------------------------------------------------

repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $results/6_1_grt_congestion_design.rpt

estimate_parasitics -global_routing

# The estimate puts up to twice the extracted capacitance on the wires beside
# and over the macros, so in release 1.0 hold at the SRAM inputs lost up to
# 20 ps from here to the routed block, and 5% of those endpoints lost more
# than 9.8 ps (run REL-1). Their repair keeps sram_hold_margin, that loss and
# the ECO's 2 ps floor, through a larger hold uncertainty at the macros'
# clock pins while it runs. The SDC's own hold uncertainty is 8 ps.
set sram_clock_pins [get_pins -of_objects [get_cells * -filter "ref_name == $macro_master"] -filter "lib_pin_name == clk"]
if {[llength $sram_clock_pins] != 8} {
  error "found [llength $sram_clock_pins] SRAM clock pins, not 8"
}
set_clock_uncertainty -hold [expr {8 + $sram_hold_margin - $hold_margin}] $sram_clock_pins
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose
unset_clock_uncertainty -hold $sram_clock_pins

# Timing repair can leave a few slew misses behind.
repair_design
check_slvt_share
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $results/6_1_grt_congestion_timing.rpt
global_connect

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The technology LEF has no antenna rules, so nothing is found on ASAP7.
if {[check_antennas -report_file $results/6_1_grt_antenna.rpt]} {
  repair_antennas -iterations $antenna_rounds
  check_placement -verbose
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

check_placement -verbose
check_supply_pins
estimate_parasitics -global_routing

# global_route stops on any overflow, so a written database has none.
stage_report 6_1_grt [list "global route overflow" 0]
write_guides $results/6_1_grt.guide
write_db $results/6_1_grt.odb
