# ============================================================================
# place.tcl  Design repair and detailed placement
# ============================================================================
source flow/open.tcl
read_db $results/4_1_global_place.odb
read_constraints constraints/cxl_txll_func.sdc
check_constrained

source $kit/platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $place_dont_use
source flow/scan_stitch.tcl
source flow/scan_enable.tcl

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Synthesis leaves one tie cell for each constant, whose pins lie all over
# the die; each pin gets a tie cell of its own beside it.
foreach {cell port} [concat $synth_tie_low $synth_tie_high] {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0.5 $library/$cell/$port
}

estimate_parasitics -placement
repair_design
global_connect

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

# No optimize_mirroring: its choice between flips of equal gain follows the
# process's memory layout, so the same database flipped different cells
# under another path or environment. It gave back only 1% of wire length.
detailed_placement
check_placement -verbose
check_supply_pins
check_macros

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

estimate_parasitics -placement

# Setup from scan_en at the functional period binds in neither mode, as in
# read_flow_constraints of the later stages.
set_false_path -setup -from [get_ports scan_en]
check_constrained

# The scan_en tree keeps its margin from the start, since no repair may touch it.
set enable_slew [max_scan_enable_slew]
if {$enable_slew > $scan_enable_slew_target} {
  error [format "scan_en tree slew %.1f ps is over its target of %d ps" $enable_slew $scan_enable_slew_target]
}
report_checks -path_delay max -scenes ss -group_path_count 10 -sort_by_slack -format full_clock_expanded > $results/4_place_setup.rpt

set areas [design_areas]
set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
set report [open $results/4_place.rpt w]
puts $report "$design placement, [file tail $results/4_place.odb]\n"
puts $report [format "%-32s %10d" "standard cells" [dict get $areas count]]
puts $report [format "%-32s %10d %8.1f %%" "SLVT instances" $slvt [expr {100.0 * $slvt / [dict get $areas count]}]]
puts $report [format "%-32s %10.1f" "standard cell area (um2)" [dict get $areas cells]]
puts $report [format "%-32s %10.2f %%" "utilization" [expr {100 * $used / [dict get $areas core]}]]
puts $report [format "%-32s %10.1f" "scan_en tree slew (ps)" $enable_slew]
puts $report [format "%-32s %10.1f" "setup WNS at SS (ps)" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]]
puts $report [format "%-32s %10.1f" "setup TNS at SS (ps)" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene ss] max]]]
close $report
puts [read [open $results/4_place.rpt]]

write_db $results/4_place.odb
