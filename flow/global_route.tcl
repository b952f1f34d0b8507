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
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose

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
