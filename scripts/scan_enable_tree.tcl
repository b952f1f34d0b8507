# ============================================================================
# scan_enable_tree.tcl  Per-net figures of the scan enable tree
# ============================================================================
# Settings come from SCAN_DB, SCAN_SPEF, SCAN_ESTIMATE and SCAN_OUT.
set env(CORNER) ss
source flow/open.tcl
read_db $env(SCAN_DB)
read_flow_constraints
source $kit/platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scene [sta::find_scene ss]

# Tree nets, from the port through buffers and inverters
set levels [dict create]
set queue [list [list [[$block findBTerm $scan_enable_port] getNet] 0]]
while {[llength $queue]} {
  lassign [lindex $queue 0] net level
  set queue [lrange $queue 1 end]
  dict set levels [$net getName] [list $net $level]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] [expr {$level + 1}]]
      }
    }
  }
}

if {[dict size $levels] < 2} {
  error "scan enable tree: no buffer behind $scan_enable_port"
}

# Routed length by layer from the wire shapes (um)
proc wire_lengths {net} {
  global dbu
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [odb::dbWirePathShape_shape_get $item]
      if {[$shape isVia]} continue
      set box [$shape getBox]
      set long [expr {max([$box dx], [$box dy])}]
      set short [expr {min([$box dx], [$box dy])}]
      dict incr lengths [[$shape getTechLayer] getName] [expr {$long - $short}]
    }
  }
  dict for {layer length} $lengths {
    dict set lengths $layer [format %.1f [expr {double($length) / $dbu}]]
  }
  return $lengths
}

proc pin_slew {name} {
  set pin [get_pins $name]
  return [get_property $pin slew_max]
}

proc measure {} {
  global levels block dbu scene
  set rows {}
  dict for {name entry} $levels {
    lassign $entry net level
    set driver port
    set master port
    set x 0
    set y 0
    set driver_slew 0.0
    set sinks 0
    set se 0
    set buffers 0
    set other {}
    set worst 0.0
    set worst_pin -
    set box {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isOutputSignal]} {
        set driver [$inst getName]
        set master [[$inst getMaster] getName]
        lassign [$inst getLocation] x y
        set driver_slew [pin_slew $pin_name]
        continue
      }
      incr sinks
      set mterm [[$iterm getMTerm] getName]
      set sink_master [[$inst getMaster] getName]
      if {$mterm eq "SE"} {
        incr se
      } elseif {[regexp {^(BUF|INV|HB)} $sink_master]} {
        incr buffers
      } else {
        lappend other "$sink_master/$mterm"
      }
      set slew [pin_slew $pin_name]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $pin_name
      }
      set bbox [$iterm getBBox]
      set cx [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
      set cy [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
      if {![llength $box]} {
        set box [list $cx $cy $cx $cy]
      } else {
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, $cx)}] [expr {min($y0, $cy)}] [expr {max($x1, $cx)}] [expr {max($y1, $cy)}]]
      }
    }
    if {$driver eq "port"} {
      set bterm [$block findBTerm $name]
      lassign [$bterm getFirstPinLocation] valid x y
      set driver_slew [get_property [get_ports $name] slew_max]
    }
    lassign $box x0 y0 x1 y1
    set sta_net [sta::find_net $name]
    set wire_cap [expr {[$sta_net wire_capacitance $scene max] * 1e15}]
    set pin_cap [expr {[$sta_net pin_capacitance $scene max] * 1e15}]
    set lengths [wire_lengths $net]
    set routed 0.0
    dict for {layer length} $lengths {
      set routed [expr {$routed + $length}]
    }
    lappend rows [list $name $level $driver $master \
      [format %.2f [expr {double($x) / $dbu}]] [format %.2f [expr {double($y) / $dbu}]] \
      $sinks $se $buffers [join [lsort -unique $other] ,] \
      [format %.2f [expr {double($x0) / $dbu}]] [format %.2f [expr {double($y0) / $dbu}]] \
      [format %.2f [expr {double($x1) / $dbu}]] [format %.2f [expr {double($y1) / $dbu}]] \
      [format %.1f [expr {double($x1 - $x0 + $y1 - $y0) / $dbu}]] \
      [format %.1f $routed] $lengths [format %.2f $wire_cap] [format %.2f $pin_cap] \
      [format %.1f $driver_slew] [format %.1f $worst] $worst_pin]
  }
  return $rows
}

# Die, macros and every sink pin with its slew, for the picture
proc write_layout {file} {
  global levels block dbu
  set out [open $file w]
  set die [$block getDieArea]
  puts $out [join [list die die [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \t]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $out [join [list macro [$inst getName] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]] \t]
  }
  dict for {name entry} $levels {
    foreach iterm [[lindex $entry 0] getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "SE"} continue
      set inst [$iterm getInst]
      set box [$iterm getBBox]
      puts $out [join [list pin $name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
        [format %.1f [pin_slew "[$inst getName]/SE"]]] \t]
    }
  }
  close $out
}

proc write_rows {file rows} {
  set out [open $file w]
  puts $out [join {net level driver master x y sinks se buffers other sink_x0 sink_y0 sink_x1 sink_y1 hpwl routed layers wire_cap_ff pin_cap_ff driver_slew worst_slew worst_pin} \t]
  foreach row $rows {
    puts $out [join $row \t]
  }
  close $out
}

proc slew_violations {label} {
  puts "slew violations, $label: [sta::max_slew_violation_count]"
  report_check_types -max_slew -violators > $::env(SCAN_OUT).$label.slew
}

# Estimate first, then the extraction over it, as the ECO session does
set estimate [expr {[info exists env(SCAN_ESTIMATE)] ? $env(SCAN_ESTIMATE) : "none"}]
if {$estimate ne "none"} {
  estimate_parasitics -$estimate
  write_rows $env(SCAN_OUT).$estimate [measure]
  slew_violations $estimate
}
if {[info exists env(SCAN_SPEF)]} {
  read_spef -corner ss $env(SCAN_SPEF)
  write_rows $env(SCAN_OUT).spef [measure]
  write_layout $env(SCAN_OUT).layout
  slew_violations flow

  # Mode func holds scan_en at 0, mode shift at 1
  set_case_analysis 0 [get_ports $scan_enable_port]
  slew_violations func
  unset_case_analysis [get_ports $scan_enable_port]
  set_case_analysis 1 [get_ports $scan_enable_port]
  slew_violations shift
}
puts "tree: [dict size $levels] nets"
