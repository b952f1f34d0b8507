# ============================================================================
# eco.tcl  Timing repair on the routed block, incremental routing
# ============================================================================
source flow/open.tcl
read_db $results/6_eco.odb
read_flow_constraints

source $kit/platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $place_dont_use

set block [ord::get_db_block]
set route_args [list -output_drc $results/6_eco_drc.rpt -verbose 1]

# Each net's pins with their cells' footprints and places. The kit's Vt
# flavours share one layout, so a Vt swap leaves a net's wires usable; in
# REL-2's first round such swaps made up most of the 566 changed nets.
proc net_shapes {} {
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set footprint [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] ""]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] $footprint [$inst getOrient] {*}[$inst getLocation]]
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

# Logic cells of the paths under the target move to SLVT, pass by pass. The
# kit's Vt flavours share one layout, so no pin or wire moves.
proc swap_to_slvt {target} {
  set block [ord::get_db_block]
  set report $::results/6_eco_swap_paths.rpt
  set swapped 0
  for {set pass 0} {$pass < 6} {incr pass} {
    if {[sta::time_sta_ui [sta::worst_slack_cmd max]] >= $target} break
    report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $target -format full > $report
    set channel [open $report]
    set names {}
    foreach line [split [read $channel] "\n"] {
      if {[regexp {^\s+[-0-9.]+\s+[-0-9.]+ [\^v] (\S+)/\S+ \((\S+)_ASAP7_75t_(L|R)\)} $line -> name cell]} {
        if {![regexp {^(DFF|SDF|DLL|ICG)} $cell]} {
          lappend names $name
        }
      }
    }
    close $channel
    set count 0
    foreach name [lsort -unique $names] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
      }
      if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
      set master [[$inst getMaster] getName]
      set faster [regsub {_ASAP7_75t_(L|R)$} $master _ASAP7_75t_SL]
      if {[[ord::get_db] findMaster $faster] eq "NULL"} continue
      if {[catch {replace_cell [$inst getName] $faster} message]} {
        puts "eco: $name kept as $master: $message"
        continue
      }
      incr count
    }
    puts "eco: swap pass $pass, $count cells to SLVT"
    if {$count == 0} break
    incr swapped $count
  }
  return $swapped
}

proc hold_and_electrical_met {} {
  expr {[sta::time_sta_ui [sta::worst_slack_cmd min]] >= $::eco_hold_floor
    && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0}
}

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------

# One round a session, on the database and parasitics that the routing
# stage or the previous round wrote. The session must not extract before it
# routes, because the extraction drops the router's patches.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set route_mode [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : "incremental"}]
set started [clock seconds]

# The SPEF replaces the placement estimate on every net, and a net that the
# repair changes falls back to the estimate instead of a wire load model,
# which ASAP7 lacks.
estimate_parasitics -placement
read_extracted $results/6_eco.spef
if {[hold_and_electrical_met] && [sta::time_sta_ui [sta::worst_slack_cmd max]] >= $eco_setup_floor} {
  puts "eco: round $round, timing met, nothing to repair"
  exit
}

# A round whose only miss is setup swaps the failing paths' logic cells to
# SLVT and routes nothing, so the wires and the extraction stay as they are.
# (The release run's whole-block route took 28 ps from the sl_take_new to CRC
# paths.) The database is written without an extraction in this session, which
# would drop the router's patches.
if {[hold_and_electrical_met]} {
  stage_report 6_eco_${round}_start
  set swapped [swap_to_slvt [expr {$eco_setup_floor + $eco_setup_margin}]]
  if {$swapped > 0} {
    check_slvt_share
    check_placement -verbose
    write_db $results/6_eco.odb
    stage_report 6_eco_$round [list "route mode" "none, Vt swaps" "cells swapped to SLVT" $swapped \
      "round time (min)" [format %.1f [expr {([clock seconds] - $started) / 60.0}]]]
    exit
  }
}

# A round runs while anything is missed; ECO_ROUNDS in the Makefile bounds
# the rounds. (A rule that stopped once a round reduced no miss ended the run
# of FP-2 with 71 slew misses, which that round's routing had made.)
stage_report 6_eco_${round}_start

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set before [net_shapes]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# A later round routes every net globally again first. In REL-2, round 3's
# repair_timing stopped on its first move with RSZ-0074 (a global route that
# reached one pin of u_retry.retry_event's output net), on the global routes
# that round 1's incremental session had left and round 2's Vt swaps had
# not updated.
if {$round > 1} {
  foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations $route_congestion_iterations \
    -congestion_report_file $results/6_eco_${round}_congestion_fresh.rpt
}

global_route -start_incremental
# A whole-block route moves the wire load of nets near the slew limit by up
# to 10%, and a changed net is timed on the placement estimate until it is
# routed: repair leaves 20% of headroom.
repair_design -slew_margin 20 -cap_margin 20

# The round repairs hold to 1 ps above the floor. A margin of 8 ps was set
# when every round routed the whole block, which moved hold by up to 3.4 ps
# in release 1.0. On REL-1's routed block, 1,203 endpoints lay under 8 ps at
# FF and 91 under the floor. A round that routes its own nets alone moves no
# other wire, and one that still leaves a miss is followed by another.
set eco_hold_margin [expr {$eco_hold_floor + 1}]

# Buffer removal is left out: on the routed block of the release run its first
# move stopped the session with GRT-0703 (no route segment at a pin of the
# merged net) inside the incremental global route.
repair_timing -setup -hold -skip_buffer_removal -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin -verbose
check_slvt_share

# Only new and resized cells may move; the others are locked meanwhile.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# ----------------------------------------------------------------------------
# Incremental routing
# ----------------------------------------------------------------------------

# Nets whose pins changed or moved lose their wires and are routed again.
set changed 0
dict for {name pins} [net_shapes] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "eco: round $round, $changed changed nets to route again"

# A second incremental attempt names the pins at which the first one stopped
# (DRT-1231, a pin without an access point, on nets that the repair did not
# touch). Their nets lose their wires too and are routed again with the rest.
set freed 0
if {[info exists ::env(ECO_FREE_PINS)] && $route_mode ne "whole"} {
  foreach pin [split [string trim $::env(ECO_FREE_PINS)]] {
    if {$pin eq ""} continue
    # The router prints the name as the database holds it, brackets escaped
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map [list "\\" ""] [string range $pin 0 [expr {$slash - 1}]]]]
    }
    if {$inst eq "NULL"} {
      error "eco: no instance for pin $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: no net on pin $pin"
    }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr changed
      incr freed
    }
    puts "eco: round $round, net [[$iterm getNet] getName] of pin $pin is routed again"
  }
}

# Incremental routes of 736 and 775 changed nets stopped on DRT-1231 in every
# session, and one of 155 nets routed clean, so a large change is routed whole
# in this session at once.
set eco_incremental_limit 400
if {$route_mode eq "incremental" && $changed > $eco_incremental_limit} {
  puts "eco: round $round, $changed changed nets, over $eco_incremental_limit: whole route"
  set route_mode whole
}

# In the whole mode every net, clock nets too, loses its wires, and the
# router routes the block again along the global routes. The Makefile falls
# back to it when the incremental route stops, since a second detailed_route
# in the same session after such a stop leaves thousands of shorts.
if {$route_mode eq "whole"} {
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr changed
    }
  }
  puts "eco: round $round, all $changed routed nets are routed again"
}

global_route -end_incremental -congestion_report_file $results/6_eco_congestion.rpt
if {$route_mode eq "whole"} {
  detailed_route {*}$route_args
} elseif {[catch {detailed_route {*}$route_args} message]} {
  puts "eco: incremental route stopped: $message"
  exit 3
}
set violations [drt::detailed_route_num_drvs]
if {$violations > 0 && $route_mode ne "whole"} {
  puts "eco: incremental route left $violations violations"
  exit 3
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

check_placement -verbose
check_supply_pins
if {![design_is_routed]} {
  error "the design has unrouted nets"
}
write_db $results/6_eco.odb

write_extracted $results/6_eco.spef
read_extracted $results/6_eco.spef

stage_report 6_eco_$round [list "router violations" $violations "route mode" $route_mode \
  "nets routed again" $changed "nets freed at DRT-1231 pins" $freed "round time (min)" [format %.1f [expr {([clock seconds] - $started) / 60.0}]]]
