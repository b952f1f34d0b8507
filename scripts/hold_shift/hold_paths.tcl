# ============================================================================
# hold_paths.tcl  Hold paths per endpoint on one parasitic view
# ============================================================================
# PARASITICS is global_route (6_1_grt.odb, estimated from its routes) or
# extracted (6_route.odb with 6_route.spef).
source flow/open.tcl

set parasitics $::env(PARASITICS)
set output $::env(OUTPUT)
file mkdir $output

if {$parasitics eq "global_route"} {
  read_db $results/6_1_grt.odb
} else {
  read_db $results/6_route.odb
}
read_flow_constraints

source $kit/platform/setRC.tcl
if {[info exists ::env(LAYER_RC)]} {
  source $::env(LAYER_RC)
}
set_routing_layers -signal $signal_layers -clock $clock_layers

if {$parasitics eq "global_route"} {
  estimate_parasitics -global_routing -spef_file $output/estimate.spef
} else {
  read_extracted $results/6_route.spef
}

# ----------------------------------------------------------------------------
# Worst hold path per endpoint
# ----------------------------------------------------------------------------

set path_ends [find_timing_paths -path_delay min -scenes ff -group_path_count 200000 \
  -endpoint_path_count 1 -slack_max 200]

set endpoints [open $output/endpoints.tsv w]
set points [open $output/points.tsv w]
puts $endpoints "endpoint\tstartpoint\tslack\tlaunch\tarrival\trequired\tcapture\tmargin"

proc launch_arrival {startpoint} {
  set pin [get_pins -quiet $startpoint]
  if {$pin eq ""} {
    return 0.0
  }
  foreach other [get_pins -of_objects [$pin instance]] {
    if {[get_property $other is_register_clock]} {
      set vertex [lindex [$other vertices] 0]
      return [sta::format_time [[sta::vertex_worst_arrival_path $vertex min] arrival] 3]
    }
  }
  return 0.0
}

foreach path_end $path_ends {
  set endpoint [get_full_name [$path_end pin]]
  set startpoint [get_full_name [get_property $path_end startpoint]]
  puts $endpoints [join [list $endpoint $startpoint \
    [sta::format_time [$path_end slack] 3] \
    [launch_arrival $startpoint] \
    [sta::format_time [$path_end data_arrival_time] 3] \
    [sta::format_time [$path_end data_required_time] 3] \
    [sta::format_time [$path_end target_clk_delay] 3] \
    [sta::format_time [$path_end margin] 3]] "\t"]

  foreach point [get_property $path_end points] {
    puts $points [join [list $endpoint [get_full_name [get_property $point pin]] \
      [get_property $point arrival]] "\t"]
  }
}
close $endpoints
close $points
puts "hold paths: [llength $path_ends] endpoints written to $output"

if {$parasitics eq "extracted"} {
  write_def $output/route.def
}
