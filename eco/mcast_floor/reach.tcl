source flow/common.tcl
source flow/clock.tcl
set mode $::env(REACH_MODE)
read_db $::env(REACH_DB)
flow_read_libs

# PARASITICS
# Sign-off's own, read again after the SDC for its output loads.
proc reach_parasitics {} {
  foreach corner $::env(KIT_CORNERS) {
    read_spef -corner $corner $::env(REACH_SPEF)/$corner.spef
  }
}
reach_parasitics
flow_read_sdc_with_tree constraints/etm_top.$mode.sdc
reach_parasitics

# SLACK AT EACH PIN
# Setup at the slow corner and hold at the fast one, on the worst path that
# ends at or passes through the pin. A pin on no timed path reads "none".
proc reach_slack {pin corner delay} {
  set to [expr {[string match */D $pin] || [string match */SI $pin] ? "-to" : "-through"}]
  utl::teeStringBegin
  report_checks $to [get_pins $pin] -scenes $corner -path_delay $delay -format end
  set text [utl::teeStringEnd]
  foreach line [split $text \n] {
    if {[regexp {^\S+\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*\(?(VIOLATED|MET)?\)?} [string trim $line] -> required arrival slack]} {
      return [format %.1f [expr {$slack * 1000.0}]]
    }
  }
  return none
}

lassign $::env(KIT_CORNERS) slow fast
set out [open $::env(REACH_OUT) w]
puts $out "pin setup_${slow}_ps hold_${fast}_ps"
set pins [split [string trim [read [open $::env(REACH_PINS)]]] \n]
foreach pin $pins {
  puts $out "$pin [reach_slack $pin $slow max] [reach_slack $pin $fast min]"
}
close $out
