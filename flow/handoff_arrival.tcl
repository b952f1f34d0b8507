# ============================================================================
# handoff_arrival.tcl  Port register clock arrival and port slews, one corner
# ============================================================================
source flow/open.tcl
read_db $results/6_final.odb

set mode   $::env(MODE)
set corner [lindex $corners 0]
set out    $results/handoff

# As sign-off times a mode: the corner alone, parasitics first
read_spef $out/${design}_$corner.spef
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_constraints constraints/${design}_$mode.sdc

# ----------------------------------------------------------------------------
# Reference registers
# ----------------------------------------------------------------------------

# The budgets count from the register that at_mean_arrival chose. An input
# delay with -max takes its late arrival, one with -min its early arrival.
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set found [open $out/work/arrival_${mode}_$corner.tsv w]
foreach {key pin} [array get ::clock_arrival::chosen] {
  lassign [split $key ,] clock label
  set vertex [lindex [$pin vertices] 0]
  set late  [dict get [::clock_arrival::edges $vertex rise max] [list $clock $corner rise]]
  set early [dict get [::clock_arrival::edges $vertex rise min] [list $clock $corner rise]]
  puts $found [format "%s\t%s\t%.2f\t%.2f" $clock $label [sta::time_sta_ui $late] [sta::time_sta_ui $early]]
}
close $found

# ----------------------------------------------------------------------------
# Input slews behind the port drivers
# ----------------------------------------------------------------------------

# The timing model is written without the drivers, whose delay belongs to
# the integration, and at the slews that they give the ports.
if {$mode ne "func"} {
  exit
}
set slews [open $out/work/slews_${mode}_$corner.sdc w]
foreach port [all_inputs] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach side {max min} {
      puts $slews [format "set_input_transition -%s -%s %.2f \[get_ports {%s}\]" $edge $side \
        [get_property $port slew_${side}_$edge] $name]
    }
  }
}
close $slews
