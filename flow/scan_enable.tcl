# ============================================================================
# scan_enable.tcl  Buffer tree of scan_en along the scan chains
# ============================================================================

# Runs after scan_stitch.tcl, in the same session, on its chain orders. The
# slew of a long net here is set by its wire, which grows with the square of
# its length, so no net of the tree spans more than about 80 um. The root by
# the north pin drives one trunk buffer for each half of the die. Each trunk
# drives a tap at the north end of four chain strips, and each tap one chain
# buffer in the middle of its strip. Below that, branch and leaf buffers each
# take a run of consecutive flops of the chain. Shift runs at 100 MHz, so the
# sizes are set by slew alone. The nets and buffers are marked do not touch
# once built, so that no later repair rebuffers the tree.

# ----------------------------------------------------------------------------
# Enable pins
# ----------------------------------------------------------------------------

# The port buffer and any buffer below it go, and the tree starts at the pin.
set enable_net [[$scan_block findBTerm $scan_enable_port] getNet]
set enable_pins {}
set removed_nets {}
set pending [list $enable_net]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      lappend pending $output
      odb::dbInst_destroy $inst
      if {$output ne "NULL" && $net ne $output} {
        lappend removed_nets $output
      }
    } elseif {[[$iterm getMTerm] getName] eq "SE"} {
      dict set enable_pins [$inst getName] $iterm
    } else {
      error "scan_enable: [$inst getName]/[[$iterm getMTerm] getName] loads $scan_enable_port"
    }
  }
}

proc scan_enable_buffer {master name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  scan_place_at $inst $x $y
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm Y] connect $net
  return $net
}

proc scan_enable_centre {items} {
  set count [llength $items]
  set x [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 2}]] / $count}]
  return [list $x $y]
}

# ----------------------------------------------------------------------------
# Leaves and branches of each chain
# ----------------------------------------------------------------------------

set chain_branches {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [lindex $scan_orders $chain]

  set leaves {}
  for {set first 0} {$first < [llength $order]} {incr first $scan_enable_leaf_fanout} {
    set run [lrange $order $first [expr {$first + $scan_enable_leaf_fanout - 1}]]
    lappend leaves [list $run {*}[scan_enable_centre $run]]
  }

  set branches {}
  for {set first 0} {$first < [llength $leaves]} {incr first $scan_enable_branch_fanout} {
    set run [lrange $leaves $first [expr {$first + $scan_enable_branch_fanout - 1}]]
    lappend branches [list $run {*}[scan_enable_centre $run]]
  }
  lappend chain_branches $branches
}

# ----------------------------------------------------------------------------
# Root, trunks and taps along the north edge
# ----------------------------------------------------------------------------

set port_box [[lindex [[$scan_block findBTerm $scan_enable_port] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $scan_dbu}]
set root_net [scan_enable_buffer $scan_enable_masters(root) scan_enable_root $port_x $core_top $enable_net]
set enable_count 1

set strip_x [lmap branches $chain_branches {lindex [scan_enable_centre $branches] 0}]
set half [expr {$scan_chains / 2}]
set trunk_nets {}
foreach side {0 1} {
  set xs [lrange $strip_x [expr {$side * $half}] [expr {$side * $half + $half - 1}]]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  lappend trunk_nets [scan_enable_buffer $scan_enable_masters(trunk) scan_enable_trunk_$side $x $core_top $root_net]
  incr enable_count
}

set enable_placed 0
set enable_leaves {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set branches [lindex $chain_branches $chain]
  lassign [scan_enable_centre $branches] chain_x chain_y
  set trunk_net [lindex $trunk_nets [expr {$chain / $half}]]
  set tap_net [scan_enable_buffer $scan_enable_masters(tap) scan_enable_tap_$chain $chain_x $core_top $trunk_net]
  set chain_net [scan_enable_buffer $scan_enable_masters(chain) scan_enable_$chain $chain_x $chain_y $tap_net]
  incr enable_count 2

  set branch_index 0
  foreach branch $branches {
    lassign $branch leaf_run x y
    set branch_net [scan_enable_buffer $scan_enable_masters(branch) scan_enable_${chain}_$branch_index $x $y $chain_net]
    incr enable_count
    set leaf_index 0
    foreach leaf $leaf_run {
      lassign $leaf flop_run x y
      set leaf_net [scan_enable_buffer $scan_enable_masters(leaf) scan_enable_${chain}_${branch_index}_$leaf_index $x $y $branch_net]
      lappend enable_leaves $leaf_net $x $y
      incr enable_count
      foreach item $flop_run {
        set name [[lindex $item 0] getName]
        if {![dict exists $enable_pins $name]} {
          error "scan_enable: $name is not on $scan_enable_port"
        }
        set iterm [dict get $enable_pins $name]
        $iterm disconnect
        $iterm connect $leaf_net
        dict unset enable_pins $name
        incr enable_placed
      }
      incr leaf_index
    }
    incr branch_index
  }
}

# Clock gates off the chains join the nearest leaf
set enable_gates 0
dict for {name iterm} $enable_pins {
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach {net leaf_x leaf_y} $enable_leaves {
    set distance [expr {abs($leaf_x - $x / $scan_dbu) + abs($leaf_y - $y / $scan_dbu)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm disconnect
  $iterm connect $best
  incr enable_gates
}
foreach net $removed_nets {
  odb::dbNet_destroy $net
}
global_connect

# Supplies are joined first, since a do-not-touch instance takes no new connection.
foreach net [concat $enable_net [lmap net [$scan_block getNets] {expr {[string match scan_enable_* [$net getName]] ? $net : [continue]}}]] {
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}
puts [format "scan_enable: %d buffers for %d flops and %d clock gates, leaves of %d flops, branches of %d leaves" \
  $enable_count $enable_placed $enable_gates $scan_enable_leaf_fanout $scan_enable_branch_fanout]
