# ============================================================================
# open.tcl  Liberty, corners and shared checks for OpenROAD
# ============================================================================
source flow/settings.tcl
set_thread_count $threads

proc read_list {file} {
  return [split [string trim [read [open $file]]] "\n"]
}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# The kit's timing groups from output ports, and the macro view read once
# for each corner, are known and harmless.
suppress_message STA 1212
suppress_message STA 1140

# The flow repairs at SS and FF together. A session that writes a timing
# view loads its one corner alone (CORNER), since with several loaded the
# fast view takes the slow clock-to-output.
set corners {ss ff}
if {[info exists ::env(CORNER)]} {
  set corners [list $::env(CORNER)]
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [read_list $kit/lib_$corner.list] {
    read_liberty -corner $corner $lib
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every warning while the SDC is read stops the flow, so that a name that
# matches nothing can't leave a constraint out unseen.
proc read_constraints {sdc} {
  rename ::sta::sta_warn ::sta::sta_warn_default
  proc ::sta::sta_warn {id message} {
    error "constraints: $message (STA-$id)"
  }
  set failed [catch {read_sdc $sdc} message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_default ::sta::sta_warn
  if {$failed} {
    error "reading $sdc: $message"
  }
}

proc check_constrained {} {
  set report [sta::redirect_string_begin]
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops
  set report [sta::redirect_string_end]
  if {[string trim $report] ne ""} {
    puts $report
    error "timing is not fully constrained"
  }
  puts "constraints: every endpoint constrained"
}

# The flow reads the functional constraints with the tree built, and with
# scan_en free so that the shift paths get hold repair. Setup from scan_en
# at the functional period binds in neither mode, where the enable is held
# still, so the flow alone cuts it.
#
# In scan shift both clocks run in phase at 10 ns, so a path from ring_clk
# to core_clk flops needs hold there, which the functional mode, with its
# asynchronous clocks, never asks for. A copy of each clock for shift,
# exclusive with the functional ones and timed for hold alone, lets the
# repair see those paths in the same session.
proc read_flow_constraints {} {
  set ::clock_tree_built 1
  read_constraints constraints/cxl_txll_func.sdc
  set_false_path -setup -from [get_ports scan_en]
  check_constrained

  create_clock -name core_clk_shift -period 10000 -add [get_ports core_clk]
  create_clock -name ring_clk_shift -period 10000 -add [get_ports ring_clk]
  set shift_clocks [get_clocks {core_clk_shift ring_clk_shift}]
  set_clock_uncertainty -hold 8 $shift_clocks
  set_propagated_clock $shift_clocks
  set_clock_groups -logically_exclusive -group [get_clocks {core_clk ring_clk}] -group $shift_clocks
  set_false_path -setup -to $shift_clocks
}

# ----------------------------------------------------------------------------
# Layout checks
# ----------------------------------------------------------------------------

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  set errors {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend errors "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend errors "$name lies outside the core"
    }
    foreach {x y} [$inst getOrigin] {
      if {$x % $grid || $y % $grid} {
        lappend errors "$name is off the manufacturing grid"
      }
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend errors "$name overlaps $other"
      }
    }
    lappend boxes $name $box
  }
  if {[llength $errors]} {
    puts [join $errors "\n"]
    error "illegal macro placement"
  }
  puts "macros: [expr {[llength $boxes] / 2}] fixed, inside the core, without overlap"
}

proc check_supply_pins {} {
  set unconnected {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
        lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $unconnected]} {
    puts [join [lrange $unconnected 0 19] "\n"]
    error "[llength $unconnected] supply pins unconnected"
  }
  puts "supply: every supply pin connected"
}

# Areas in um2: standard cells without taps and fill, taps, macros, core
proc design_areas {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set areas [dict create cells 0.0 taps 0.0 macros 0.0 count 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isFiller]} continue
    if {[$master isBlock]} {
      dict set areas macros [expr {[dict get $areas macros] + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} {
      dict set areas taps [expr {[dict get $areas taps] + $area}]
    } else {
      dict set areas cells [expr {[dict get $areas cells] + $area}]
      dict incr areas count
    }
  }
  set core [$block getCoreArea]
  dict set areas core [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  return $areas
}

# ----------------------------------------------------------------------------
# Stage report
# ----------------------------------------------------------------------------

proc slvt_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
    if {[string match *_SL [$master getName]]} {
      incr count
    }
  }
  return $count
}

# Timing repair swaps cells to SLVT freely, so each repair stage stops here
# once the share passes the specification's limit.
proc check_slvt_share {} {
  global slvt_share_max
  set share [expr {100.0 * [slvt_count] / [dict get [design_areas] count]}]
  if {$share > $slvt_share_max} {
    error [format "SLVT share %.1f %% is over %s %%" $share $slvt_share_max]
  }
  puts [format "slvt: %.1f %% of the standard cells" $share]
}

# Registers on paths from and to the data ports; clocks, scan enable and
# resets reach every register and are left out.
proc port_registers {} {
  set skip [get_ports {core_clk ring_clk scan_en core_rst_n ring_rst_n}]
  set inputs [lmap port [all_inputs] {expr {$port in $skip ? [continue] : $port}}]
  set cells [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]]
  return [lsort -unique [lmap cell $cells {get_full_name $cell}]]
}

# Largest distance of a port register's clock arrival from the mean arrival
# of its clock's registers, over the corners (ps)
proc port_register_offset {clock registers} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    return 0.0
  }
  set worst 0.0
  set ports {}
  foreach name $registers {
    dict set ports $name 1
  }
  dict for {pin corners} $pins {
    if {![dict exists $ports [get_full_name [$pin instance]]]} continue
    dict for {corner time} $corners {
      set worst [expr {max($worst, abs($time - [dict get $means $corner]))}]
    }
  }
  return [sta::time_sta_ui $worst]
}

# Range of the SRAM clock arrivals around the mean register arrival at SS (ps)
proc sram_clock_offset {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means ss]} {
    return "-"
  }
  set offsets {}
  foreach pin [get_pins -of_objects [get_cells * -filter "ref_name == fakeram_256x128"]] {
    if {[get_property $pin lib_pin_name] ne "clk"} continue
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    lappend offsets [sta::time_sta_ui [expr {[dict get $arrival $clock ss] - [dict get $means ss]}]]
  }
  return [format "%.1f to %.1f" [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

# Cells clocked through the clock gates, found down the gates' trees
proc gated_registers {} {
  set found {}
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm GCLK] getNet]
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^(BUF|CKINV|INV)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend found [string map {\\ {}} [$inst getName]]
      }
    }
  }
  return $found
}

# Mean clock arrival at SS of the gated and of the free registers (ps)
proc gated_arrivals {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means ss]} {
    return "-"
  }
  set gated {}
  foreach name [gated_registers] {
    dict set gated $name 1
  }
  set sums {0.0 0.0}
  set counts {0 0}
  dict for {pin corners} $pins {
    set index [dict exists $gated [get_full_name [$pin instance]]]
    lset sums $index [expr {[lindex $sums $index] + [dict get $corners ss]}]
    lset counts $index [expr {[lindex $counts $index] + 1}]
  }
  if {[lindex $counts 1] == 0} {
    return "-"
  }
  return [format "%.1f / %.1f" \
    [sta::time_sta_ui [expr {[lindex $sums 1] / [lindex $counts 1]}]] \
    [sta::time_sta_ui [expr {[lindex $sums 0] / [lindex $counts 0]}]]]
}

proc max_clock_pin_slew {} {
  set worst 0.0
  foreach pin [sta::all_registers -clock_pins] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc max_scan_enable_slew {} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet scan_enable_*]] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Parasitics from the routed wires. The extraction drops the router's
# patches from the database in memory, so a stage writes its database first
# and routes nothing after it.
proc write_extracted {spef} {
  global rcx_rules
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef
}

proc read_extracted {spef} {
  global corners
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

proc stage_report {stage {lines {}}} {
  global design results
  set ss [sta::find_scene ss]
  set ff [sta::find_scene ff]
  set areas [design_areas]
  set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
  set slvt [slvt_count]
  set registers [port_registers]
  set file $results/$stage.rpt

  set report [open $file w]
  puts $report "$design $stage\n"
  puts $report [format "%-40s %10d" "standard cells" [dict get $areas count]]
  puts $report [format "%-40s %10d %8.1f %%" "SLVT instances" $slvt [expr {100.0 * $slvt / [dict get $areas count]}]]
  puts $report [format "%-40s %10.1f" "standard cell area (um2)" [dict get $areas cells]]
  puts $report [format "%-40s %10.2f %%" "utilization" [expr {100 * $used / [dict get $areas core]}]]
  puts $report [format "%-40s %10.1f" "setup WNS at SS (ps)" [sta::time_sta_ui [sta::worst_slack_scene $ss max]]]
  puts $report [format "%-40s %10.1f" "setup TNS at SS (ps)" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $ss max]]]
  puts $report [format "%-40s %10d" "setup violations" [sta::endpoint_violation_count max]]
  puts $report [format "%-40s %10.1f" "hold WNS at FF (ps)" [sta::time_sta_ui [sta::worst_slack_scene $ff min]]]
  puts $report [format "%-40s %10.1f" "hold WNS at SS (ps)" [sta::time_sta_ui [sta::worst_slack_scene $ss min]]]
  puts $report [format "%-40s %10d" "hold violations" [sta::endpoint_violation_count min]]
  puts $report [format "%-40s %10d" "slew violations" [sta::max_slew_violation_count]]
  puts $report [format "%-40s %10d" "capacitance violations" [sta::max_capacitance_violation_count]]
  puts $report [format "%-40s %10.1f" "clock pin slew, worst corner (ps)" [max_clock_pin_slew]]
  puts $report [format "%-40s %10.1f" "scan_en tree slew, worst corner (ps)" [max_scan_enable_slew]]
  foreach clock {core_clk ring_clk} {
    puts $report [format "%-40s %10.1f" "$clock port registers from mean (ps)" [port_register_offset $clock $registers]]
  }
  puts $report [format "%-40s %10s" "SRAM clocks from mean at SS (ps)" [sram_clock_offset core_clk]]
  puts $report [format "%-40s %10s" "gated / free registers at SS (ps)" [gated_arrivals core_clk]]
  foreach {label value} $lines {
    puts $report [format "%-40s %10s" $label $value]
  }
  close $report

  report_clock_skew -setup -scenes ss >> $file
  report_clock_skew -hold -scenes ff >> $file
  report_checks -path_delay max -scenes ss -group_path_count 10 -sort_by_slack -format full_clock_expanded > $results/${stage}_setup.rpt
  report_checks -path_delay min -scenes ff -group_path_count 10 -sort_by_slack -format full_clock_expanded > $results/${stage}_hold.rpt
  puts [read [open $file]]
}
