# ============================================================================
# datasheet.tcl  Layout, clock and port figures, one corner
# ============================================================================
if {![info exists ::env(CORNER)]} {
  error "set CORNER to ss, tt or ff"
}
source flow/open.tcl
read_db $results/6_final.odb

set corner  [lindex $corners 0]
set handoff $results/handoff
set file    $results/datasheet/sta_$corner.tsv

# Mode func as sign-off times it: the corner alone, parasitics first
read_spef $handoff/${design}_$corner.spef
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_constraints constraints/${design}_func.sdc

# The file is written under another name and renamed at the end, so that a
# session that stops leaves no figures behind.
set out [open $file.part w]

proc figure {key value} {
  puts $::out "$key\t$value"
}

proc ps {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

# ----------------------------------------------------------------------------
# Outline, rows and macros
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

proc box {box} {
  return "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

figure die  [box [$block getDieArea]]
figure core [box [$block getCoreArea]]

set rows [$block getRows]
set site [[lindex $rows 0] getSite]
set row_heights [lsort -unique [lmap row $rows {lindex [$row getOrigin] 1}]]
figure site "[$site getName] [um [$site getWidth]] [um [$site getHeight]]"
figure rows [llength $row_heights]

set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  lappend macros [list [$master getName] [um [$master getWidth]] [um [$master getHeight]] [box [$inst getBBox]]]
}
foreach macro $macros {
  figure macro [join $macro "\t"]
}

# ----------------------------------------------------------------------------
# Clock insertion delay at the registers
# ----------------------------------------------------------------------------

# Each register's arrival midway between early and late, as the port budgets
# take it, and the early and late extremes with the derates
foreach clock {core_clk ring_clk} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $pins]} continue
  set middle {}
  set early {}
  set late {}
  dict for {pin arrivals} $pins {
    lappend middle [dict get $arrivals $corner]
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    foreach {side list} {min early max late} {
      dict for {key time} [::clock_arrival::edges $vertex $edge $side] {
        if {[lindex $key 0] eq $clock} {
          lappend $list $time
        }
      }
    }
  }
  figure registers/$clock [dict size $pins]
  figure mean/$clock      [ps [dict get $means $corner]]
  figure minimum/$clock   [ps [tcl::mathfunc::min {*}$middle]]
  figure maximum/$clock   [ps [tcl::mathfunc::max {*}$middle]]
  figure early/$clock     [ps [tcl::mathfunc::min {*}$early]]
  figure late/$clock      [ps [tcl::mathfunc::max {*}$late]]
}

# SRAM clock pins, which the mean leaves out
sta::worst_slack_cmd max
set sram_arrivals {}
foreach pin [get_pins -of_objects [get_cells * -filter "ref_name == fakeram_256x128"]] {
  if {[get_property $pin lib_pin_name] ne "clk"} continue
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  lappend sram_arrivals [dict get $arrival core_clk $corner]
}
if {[llength $sram_arrivals]} {
  figure sram_pins    [llength $sram_arrivals]
  figure sram_minimum [ps [tcl::mathfunc::min {*}$sram_arrivals]]
  figure sram_maximum [ps [tcl::mathfunc::max {*}$sram_arrivals]]
}

# ----------------------------------------------------------------------------
# Worst slack of the port paths
# ----------------------------------------------------------------------------

set interfaces {
  slot_inputs   {slot_valid slot_link[*] slot_mask[*] slot_data[*]}
  slot_outputs  {slot_ready[*] slot_next_link[*]}
  flit_ready    {flit_ready[*]}
  flit_outputs  {flit_valid flit_link[*] flit_data[*]}
  rx_event      {rx_event[*]}
  ring_inputs   {ring_in_valid ring_in_data[*]}
  ring_outputs  {ring_out_valid ring_out_data[*]}
}
foreach {interface names} $interfaces {
  set ports [get_ports $names]
  set direction [expr {[get_property [lindex $ports 0] direction] eq "input" ? "-from" : "-to"}]
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths $direction $ports -path_delay $delay -group_path_count 1]
    if {![llength $paths]} continue
    set slacks [lmap path $paths {get_property $path slack}]
    figure $check/$interface [format %.1f [tcl::mathfunc::min {*}$slacks]]
  }
}

close $out
file rename -force $file.part $file
