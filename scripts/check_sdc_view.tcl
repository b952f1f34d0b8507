# ============================================================================
# check_sdc_view.tcl  Hand-off constraints read by OpenSTA alone
# ============================================================================
set design  cxl_txll
set handoff $::env(RESULTS)/handoff
set mode    $::env(MODE)
set corner  $::env(CORNER)

# The kit's clock gates state their rising clock arc only under the condition
# ENA + !ENA * SE, and OpenSTA stops that edge once scan_en is held high, so
# in shift every register behind a gate would launch nothing. The gates are
# read from copies without the condition, as sign-off reads them.
foreach lib [split [string trim [read [open build/kit/lib_$corner.list]]] "\n"] {
  if {[string match *_SEQ_* $lib]} {
    set channel [open $lib]
    set text [read $channel]
    close $channel
    if {![regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]} {
      error "$lib: no clock gate condition found"
    }
    set lib $handoff/work/[file tail $lib]
    set channel [open $lib w]
    puts -nonewline $channel $text
    close $channel
  }
  read_liberty $lib
}
read_verilog $handoff/$design.v
link_design $design
read_spef $handoff/${design}_$corner.spef

# A warning while the view is read is an error.
proc ::sta::sta_warn {id message} {
  error "$message (STA-$id)"
}
read_sdc $handoff/${design}_$mode.sdc

set report [sta::redirect_string_begin]
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -no_input_delay -no_output_delay -loops -generated_clocks
set report [sta::redirect_string_end]
if {[string trim $report] ne ""} {
  puts $report
  error "check_sdc_view: FAIL $mode is not fully constrained"
}
puts [format "check_sdc_view: %s at %s: every endpoint constrained, worst setup %.1f ps, worst hold %.1f ps" \
  $mode $corner [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
