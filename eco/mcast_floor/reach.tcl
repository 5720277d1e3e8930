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
# ends at or passes through the pin. A pin on no timed path reads "none",
# and one that drives no load "unloaded".
# A pin whose cell drives nothing, or only buffers that drive nothing, is
# on no path by construction.
proc reach_dead {pin} {
  foreach output [get_pins -of_objects [get_cells -of_objects [get_pins $pin]] -filter "direction == output"] {
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $output] -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {![string match {BUF*} [get_property [get_lib_cells -of_objects $cell] name]] || ![reach_dead [get_full_name $load]]} {
        return 0
      }
    }
  }
  return 1
}

proc reach_slack {pin corner delay} {
  set to [expr {[string match */D $pin] || [string match */SI $pin] ? "-to" : "-through"}]
  utl::teeStringBegin
  report_checks $to [get_pins $pin] -scenes $corner -path_delay $delay -format end
  set text [utl::teeStringEnd]
  set worst ""
  foreach line [split $text \n] {
    if {[regexp {(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> required arrival slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst ne ""} {
    return [format %.1f $worst]
  }
  return [expr {[reach_dead $pin] ? "unloaded" : "none"}]
}

lassign $::env(KIT_CORNERS) slow fast
set out [open $::env(REACH_OUT) w]
puts $out "pin setup_${slow}_ps hold_${fast}_ps"
set pins [split [string trim [read [open $::env(REACH_PINS)]]] \n]
foreach pin $pins {
  puts $out "$pin [reach_slack $pin $slow max] [reach_slack $pin $fast min]"
}
close $out
