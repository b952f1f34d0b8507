# ============================================================================
# model_ports.tcl  Port timing of the block or of its Liberty model
# ============================================================================
set design  cxl_txll
set handoff $::env(RESULTS)/handoff
set corner  $::env(CORNER)
set side    $::env(SIDE)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# The kit for the port drivers, and for the block itself
foreach lib [split [string trim [read [open build/kit/lib_$corner.list]]] "\n"] {
  read_liberty $lib
}

if {$side eq "block"} {
  read_verilog $handoff/$design.v
  link_design $design
  read_spef $handoff/${design}_$corner.spef
} else {
  # The model in a top level of its own, with the block's ports
  read_liberty $::env(LIBERTY)
  set netlist [open $handoff/$design.v]
  set header [read $netlist 20000]
  close $netlist
  regexp "module $design \\((\[^)\]*)\\);(.*?)\n wire " $header -> names declarations
  set names [lmap name [split $names ","] {string trim $name}]
  set wrapper [open $handoff/work/model_top_$corner.v w]
  puts $wrapper "module model_top ([join $names {, }]);$declarations"
  puts $wrapper " $design block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);\nendmodule"
  close $wrapper
  read_verilog $handoff/work/model_top_$corner.v
  link_design model_top
}

# ----------------------------------------------------------------------------
# Port conditions
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 941  [get_ports core_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]

# Drive and load as the common constraints set them. The model is written
# without on-chip variation, so neither side takes the derates.
set clocks [get_ports {core_clk ring_clk}]
set data_inputs [lmap port [all_inputs] {expr {$port in $clocks ? [continue] : $port}}]
foreach line [split [read [open constraints/${design}_common.sdc]] "\n"] {
  if {[regexp {^set_driving_cell } $line]} {
    eval [string map {{[all_inputs]} {$data_inputs}} $line]
  } elseif {[regexp {^set_load } $line]} {
    eval $line
  }
}

# A Liberty pin holds the clock port's net as one lumped capacitance, which
# slows the driver by some picoseconds against the net's RC in the block. The
# clock ports therefore take, instead, on both sides the slew that the driver gives them
# in the block, as the model was written with.
foreach line [split [read [open $handoff/work/slews_func_$corner.sdc]] "\n"] {
  if {[regexp {get_ports \{(core_clk|ring_clk)\}} $line]} {
    eval $line
  }
}

# The resets enter synchronizers and have no hold check in the model.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

foreach port [all_inputs] {
  if {$port in $clocks} continue
  set clock [expr {[string match ring_* [get_full_name $port]] ? "ring_clk" : "core_clk"}]
  set_input_delay 0 -clock $clock $port
}
foreach port [all_outputs] {
  set clock [expr {[string match ring_* [get_full_name $port]] ? "ring_clk" : "core_clk"}]
  set_output_delay 0 -clock $clock $port
}

# ----------------------------------------------------------------------------
# Setup and hold at inputs, clock to output at outputs (ps)
# ----------------------------------------------------------------------------

proc interface {name} {
  if {[string match *_rst_n $name]} {
    return reset
  }
  if {[string match rx_event* $name]} {
    return rx_event
  }
  return [lindex [split $name _] 0]
}

set found [open $handoff/work/model_ports_${side}_$corner.tsv w]
foreach port [concat [all_inputs] [all_outputs]] {
  if {$port in $clocks} continue
  set name [get_full_name $port]
  set period [expr {[string match ring_* $name] ? 5000.0 : 941.0}]
  set input [expr {[get_property $port direction] eq "input"}]
  foreach {kind side value} {setup max {$period - $slack} hold min {-$slack} clock_to_output max {$period - $slack}} {
    if {$input == ($kind eq "clock_to_output") || ($kind eq "hold" && !$input)} continue
    set ends [find_timing_paths -[expr {$input ? "from" : "to"}] $port -path_delay $side]
    if {![llength $ends]} continue
    set slack [get_property [lindex $ends 0] slack]
    puts $found [format "%s\t%s\t%s\t%.2f" [interface $name] $kind $name [expr $value]]
  }
}
close $found
