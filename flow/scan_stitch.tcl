# ============================================================================
# scan_stitch.tcl  Scan chains stitched by placement location
# ============================================================================

set scan_block [ord::get_db_block]
set scan_dbu   [$scan_block getDbUnitsPerMicron]

# Clock port behind a net, through buffers and clock gates
proc scan_clock_root {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $net]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      ICG*          { set net [[$inst findITerm CLK] getNet] }
      BUF* - HB*    { set net [[$inst findITerm A] getNet] }
      default       { break }
    }
  }
  return {}
}

# Serpentine order of {inst x y} items in horizontal bands. The anchor names
# the band, first or last, that runs west to east.
proc scan_serpentine {items height downward anchor} {
  if {![llength $items]} {
    return {}
  }
  set ys [lmap item $items {lindex $item 2}]
  set top [tcl::mathfunc::max {*}$ys]
  set bottom [tcl::mathfunc::min {*}$ys]
  set bands [expr {int(($top - $bottom) / $height) + 1}]
  set keyed {}
  foreach item $items {
    lassign $item inst x y
    set band [expr {int(($downward ? $top - $y : $y - $bottom) / $height)}]
    set rank [expr {$anchor eq "first" ? $band : $bands - 1 - $band}]
    lappend keyed [list [expr {$band * 1.0e5 + ($rank % 2 ? -$x : $x)}] $item]
  }
  return [lmap entry [lsort -real -index 0 $keyed] {lindex $entry 1}]
}

proc scan_place_at {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------

set scan_flops {}
foreach inst [$scan_block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [scan_clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq ""} {
    error "scan_stitch: [$inst getName] has no clock port behind its CLK pin"
  }
  dict set scan_clock_nets [lindex $root 0] [lindex $root 1]
  dict incr scan_clock_count [lindex $root 0]
  set box [$inst getBBox]
  lappend scan_flops [list $inst [lindex $root 0] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $scan_dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $scan_dbu}]]
}
if {[dict size $scan_clock_count] > 2} {
  error "scan_stitch: flops on [dict keys $scan_clock_count], more clocks than one lockup latch can join"
}

# The clock with most flops fills the chains. The other one's flops lead the
# chain nearest to them, so that a single lockup latch passes to the core flops
# and no scan_out is launched by a second clock in functional mode.
set scan_main [lindex [lsort -stride 2 -index 1 -integer -decreasing $scan_clock_count] 0]
set scan_second [lindex [lsort -stride 2 -index 1 -integer -decreasing $scan_clock_count] 2]
set scan_core {}
set scan_other {}
foreach flop $scan_flops {
  lassign $flop inst clock x y
  if {$clock eq $scan_main} {
    lappend scan_core [list $inst $x $y]
  } else {
    lappend scan_other [list $inst $x $y]
  }
}
set scan_core [lsort -real -index 1 $scan_core]
set scan_total [llength $scan_flops]

# ----------------------------------------------------------------------------
# Chain lengths and regions
# ----------------------------------------------------------------------------

set scan_lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend scan_lengths [expr {$scan_total / $scan_chains + ($chain < $scan_total % $scan_chains)}]
}

set scan_other_chain -1
if {[llength $scan_other]} {
  set centre [expr {[tcl::mathop::+ {*}[lmap item $scan_other {lindex $item 1}]] / [llength $scan_other]}]
  set west 0
  foreach item $scan_core {
    if {[lindex $item 1] < $centre} {
      incr west
    }
  }
  set scan_other_chain [expr {min($scan_chains - 1, $west * $scan_chains / max(1, [llength $scan_core]))}]
  if {[lindex $scan_lengths $scan_other_chain] <= [llength $scan_other]} {
    error "scan_stitch: [llength $scan_other] flops off $scan_main do not fit in one chain"
  }
}

# Chain c takes the next strip of core flops from the west, down its west half
# and up its east half, so that it starts and ends by the north edge.
# Bands of eight rows keep a hop near the flop pitch.
set scan_band 2.16
set scan_orders {}
set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set count [lindex $scan_lengths $chain]
  if {$chain == $scan_other_chain} {
    set count [expr {$count - [llength $scan_other]}]
  }
  set strip [lrange $scan_core $first [expr {$first + $count - 1}]]
  incr first $count
  set half [expr {[llength $strip] / 2}]
  set order [concat \
    [scan_serpentine [lrange $strip 0 [expr {$half - 1}]] $scan_band 1 last] \
    [scan_serpentine [lrange $strip $half end] $scan_band 0 first]]
  set order [lmap item $order {list {*}$item $scan_main}]

  # Other clock's flops ahead of the core part, the nearest to it last
  if {$chain == $scan_other_chain} {
    set rest $scan_other
    set head {}
    lassign [lindex $order 0] - x y
    while {[llength $rest]} {
      set best 0
      set best_distance Inf
      set index 0
      foreach item $rest {
        set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set item [lindex $rest $best]
      set rest [lreplace $rest $best $best]
      lassign $item inst x y
      set head [linsert $head 0 [list $inst $x $y $scan_second]]
    }

    # The lockup latch follows the last of them, so it must not be a
    # synchronizer's first stage either.
    if {[string match $sync_first_stage [[lindex $head end 0] getName]]} {
      for {set index [expr {[llength $head] - 2}]} {$index >= 0} {incr index -1} {
        set item [lindex $head $index]
        if {![string match $sync_first_stage [[lindex $item 0] getName]]} {
          set head [lreplace $head $index $index]
          lappend head $item
          break
        }
      }
      if {[string match $sync_first_stage [[lindex $head end 0] getName]]} {
        error "scan_stitch: chain $chain can only pass to its lockup latch from a synchronizer's first stage"
      }
    }
    set order [concat $head $order]
  }

  # A chain must not end on a synchronizer's first stage: the nearest flop of
  # the same clock that is not one takes the last place.
  if {[string match $sync_first_stage [[lindex $order end 0] getName]]} {
    set last_clock [lindex $order end 3]
    for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
      set item [lindex $order $index]
      if {[lindex $item 3] eq $last_clock && ![string match $sync_first_stage [[lindex $item 0] getName]]} {
        set order [lreplace $order $index $index]
        lappend order $item
        break
      }
    }
    if {[string match $sync_first_stage [[lindex $order end 0] getName]]} {
      error "scan_stitch: chain $chain can only end on a synchronizer's first stage"
    }
  }
  lappend scan_orders $order
}

# ----------------------------------------------------------------------------
# Tie of the unstitched scan inputs and outputs
# ----------------------------------------------------------------------------

set scan_tie_net [[[lindex $scan_flops 0 0] findITerm SI] getNet]
set scan_tie NULL
foreach iterm [$scan_tie_net getITerms] {
  if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
    set scan_tie [$iterm getInst]
  }
}
if {$scan_tie eq "NULL"} {
  error "scan_stitch: SI of [[lindex $scan_flops 0 0] getName] is not on a low tie"
}
foreach bterm [$scan_tie_net getBTerms] {
  $bterm disconnect
}
if {[string match scan_out* [$scan_tie_net getName]]} {
  $scan_tie_net rename tie_low
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set core_box [$scan_block getCoreArea]
set core_top [expr {double([$core_box yMax]) / $scan_dbu - 1.0}]
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set scan_rows {}
set scan_table {}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [lindex $scan_orders $chain]

  # Input buffer by the scan_in pin
  set port [$scan_block findBTerm "scan_in\[$chain\]"]
  set port_box [[lindex [$port getBPins] 0] getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $scan_dbu}]
  set buffer [odb::dbInst_create $scan_block $buffer_master scan_in_buffer_$chain]
  scan_place_at $buffer $port_x $core_top
  [$buffer findITerm A] connect [$port getNet]
  set previous [odb::dbNet_create $scan_block scan_in_buffered_$chain]
  [$buffer findITerm Y] connect $previous

  set previous_clock [lindex $order 0 3]
  set previous_x $port_x
  set previous_y $core_top
  set wire 0.0
  set crossings {}
  set lockups {}
  set position 0
  foreach item $order {
    lassign $item inst x y clock

    # Lockup latch on the launching clock, open in its low phase
    if {$clock ne $previous_clock} {
      set latch [odb::dbInst_create $scan_block $lockup_master scan_lockup_$chain]
      scan_place_at $latch [expr {($x + $previous_x) / 2}] [expr {($y + $previous_y) / 2}]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [dict get $scan_clock_nets $previous_clock]
      set previous [odb::dbNet_create $scan_block scan_lockup_out_$chain]
      [$latch findITerm Q] connect $previous
      lappend crossings "$previous_clock > $clock"
      lappend lockups [$latch getName]
      lappend scan_rows [list $chain $position latch [$latch getName] $previous_clock]
      set previous_clock $clock
    }

    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    lappend scan_rows [list $chain $position flop [$inst getName] $clock]
    incr position
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $scan_block scan_chain_${chain}_$position]
      $output connect $previous
    }
    set wire [expr {$wire + abs($x - $previous_x) + abs($y - $previous_y)}]
    set previous_x $x
    set previous_y $y
  }

  # Output buffer by the scan_out pin, in place of the tie
  set port [$scan_block findBTerm "scan_out\[$chain\]"]
  set port_box [[lindex [$port getBPins] 0] getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $scan_dbu}]
  set wire [expr {$wire + abs($port_x - $previous_x) + abs($core_top - $previous_y)}]
  set buffer [odb::dbInst_create $scan_block $buffer_master scan_out_buffer_$chain]
  scan_place_at $buffer $port_x $core_top
  [$buffer findITerm A] connect $previous
  set port_net [odb::dbNet_create $scan_block "scan_out\[$chain\]"]
  $port connect $port_net
  [$buffer findITerm Y] connect $port_net

  lappend scan_table [list $chain [llength $order] [[lindex $order 0 0] getName] [[lindex $order end 0] getName] \
    [expr {[llength $crossings] ? [join $crossings ", "] : [lindex $order 0 3]}] \
    [expr {[llength $lockups] ? [join $lockups ", "] : "none"}] $wire]
}

# The tie goes once nothing but scan read it
set tie_loads [expr {[llength [$scan_tie_net getITerms]] - 1 + [llength [$scan_tie_net getBTerms]]}]
if {$tie_loads == 0} {
  set tie_note "[$scan_tie getName] removed, every load was a scan input"
  odb::dbInst_destroy $scan_tie
  odb::dbNet_destroy $scan_tie_net
} else {
  set tie_note "[$scan_tie getName] kept on net [$scan_tie_net getName] for $tie_loads functional loads"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set lengths [lmap row $scan_table {lindex $row 1}]
set spread [expr {100.0 * ([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) / [tcl::mathfunc::min {*}$lengths]}]

set report [open $results/scan_chains.rpt w]
puts $report "$design scan chains, stitched after global placement by flow/scan_stitch.tcl\n"
puts $report [format "%-5s %6s %9s  %-20s %-16s %-44s %s" chain flops wire_um clocks lockup first last]
foreach row $scan_table {
  lassign $row chain length first last clocks lockups wire
  puts $report [format "%-5d %6d %9.0f  %-20s %-16s %-44s %s" $chain $length $wire $clocks $lockups $first $last]
}
puts $report ""
puts $report [format "%-32s %d" "scan flops" $scan_total]
puts $report [format "%-32s %s" "flops by clock" $scan_clock_count]
puts $report [format "%-32s %d to %d, spread %.2f %%" "chain lengths" [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $spread]
puts $report [format "%-32s %s" "scan tie" $tie_note]
close $report
puts [read [open $results/scan_chains.rpt]]

set listing [open $results/scan_chains.tsv w]
puts $listing "# Generated by flow/scan_stitch.tcl: chain, position, kind, instance, clock, from scan_in to scan_out"
foreach row $scan_rows {
  puts $listing [join $row "\t"]
}
close $listing
