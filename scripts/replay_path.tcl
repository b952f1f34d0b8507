# ============================================================================
# replay_path.tcl  Setup slack of the SRAM read paths into the read register
# ============================================================================
source flow/open.tcl
read_db $::env(REPLAY_DB)
read_flow_constraints
read_extracted $::env(REPLAY_SPEF)

set macros [get_cells * -filter "ref_name == $macro_master"]
set outputs [get_pins -of_objects $macros -filter "direction == output"]
if {[llength $outputs] != 8 * 128} {
  error "found [llength $outputs] SRAM read data pins, not [expr {8 * 128}]"
}

foreach corner $corners {
  set path [lindex [find_timing_paths -through $outputs -path_delay max -scenes $corner -group_path_count 1] 0]
  if {$path eq ""} {
    error "no timed path from the SRAM read data at $corner"
  }
  puts [format "replay_path: %s setup slack %.1f ps, %s to %s" $corner \
    [sta::time_sta_ui [$path slack]] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
