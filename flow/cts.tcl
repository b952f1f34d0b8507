# ============================================================================
# cts.tcl  Clock trees, timing repair and legal placement
# ============================================================================
source flow/open.tcl
read_db $results/4_place.odb
read_constraints constraints/cxl_txll_func.sdc
check_constrained

source $kit/platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $place_dont_use

# The platform estimates clock wires at 51 ohm/um, nearly three times what
# the tree sees on M5, where it is routed.
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock gates off the tree
# ----------------------------------------------------------------------------

# Each macro is clocked through a clock gate of its own. The tree builder
# would hang the gate on a leaf and clock the macro a gate and a buffer
# later than its command and read registers, while each macro input needs
# about 50 ps of hold. So the gates are taken off now and hung on the
# register tree by hand.
set sram_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  set iterm [$inst findITerm clk]
  set gate ""
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal]} {
      set gate [$driver getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "[$inst getName] is not clocked by a clock gate"
  }
  set gate_clock [$gate findITerm CLK]
  lappend sram_gates $iterm $gate [[$gate_clock getNet] getName]
  $gate_clock disconnect
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# The tree builder does not route its branches around the macros. When it
# did, one branch point was legalized 50 um from its 14 leaves, whose
# registers then arrived 100 ps after the mean, and the ring to core shift
# paths asked for more hold buffers than repair may insert (RSZ-0060).
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -no_obstruction_aware -repair_clock_nets

# ----------------------------------------------------------------------------
# SRAM clock gates on the register tree
# ----------------------------------------------------------------------------

# Each gate is placed at its macro's clock pin and drives it through a
# buffer of its own, since the pin's 25 fF would slow the gate. The gate is
# fed from the net that lies sram_clock_levels above the leaf buffer nearest
# the pin. With its long input wire, the gate and the buffer then take about
# as long as the last levels of the tree, and the macro is clocked with its
# registers.
set sram_clock_levels 3
set leaves {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend leaves $net [$iterm getInst]
    }
  }
}

set dbu [$block getDbUnitsPerMicron]
foreach {iterm gate root} $sram_gates {
  set sram [$iterm getInst]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  foreach {net driver} $leaves {
    if {![regexp "^clknet_leaf_\\d+_${root}(_regs)?\$" [$net getName]]} continue
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf buffer of $root for [$sram getName]"
  }
  set parent [[$best findITerm A] getNet]
  for {set level 1} {$level < $sram_clock_levels} {incr level} {
    foreach driver [$parent getITerms] {
      if {[$driver isOutputSignal] && [[$driver getInst] findITerm A] ne "NULL"} {
        set parent [[[$driver getInst] findITerm A] getNet]
        break
      }
    }
  }
  [$gate findITerm CLK] connect $parent
  $gate setLocation $pin_x $pin_y
  $gate setPlacementStatus PLACED
  set location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]
  insert_buffer -buffer_cell [[$best getMaster] getName] -load_pins [list "[$sram getName]/clk"] \
    -location $location -buffer_name clkbuf_sram -net_name clknet_sram
  [[$gate findITerm GCLK] getNet] setSigType CLOCK
  puts [format "sram clock: %-50s near %-30s %6.1f um away, gate on %s" \
    [$sram getName] [$best getName] [expr {double($best_distance) / $dbu}] [$parent getName]]
}
foreach net [$block getNets] {
  if {[string match clknet_sram* [$net getName]]} {
    $net setSigType CLOCK
  }
}

# ----------------------------------------------------------------------------
# Timing repair against the built tree
# ----------------------------------------------------------------------------

# With the tree built, the SDC counts the port budgets from the mean arrival.
estimate_parasitics -placement
read_flow_constraints
stage_report 5_cts_tree

# The scan shift paths alone take about 7,500 hold buffers here, near the
# default cap of 20% of the instances (RSZ-0060), so the cap is raised.
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin \
  -max_buffer_percent 30 -verbose
global_connect
check_slvt_share

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

# No optimize_mirroring, as in placement
detailed_placement
check_placement -verbose
check_supply_pins
check_macros

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

estimate_parasitics -placement
stage_report 5_cts
write_db $results/5_cts.odb
