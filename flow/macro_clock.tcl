source flow/common.tcl
source flow/clock.tcl
set corner $::env(MACRO_CLOCK_CORNER)
set source $::env(MACRO_CLOCK_SOURCE)
set block [flow_read_db $source.odb]
flow_read_libs $corner
source $::env(KIT_DIR)/setRC.tcl

# PARASITICS
# The final layout is timed on its extraction, earlier stages on the global
# route or on placement.
proc macro_clock_parasitics {} {
  switch $::env(MACRO_CLOCK_SOURCE) {
    final {
      read_spef $::env(BUILD_DIR)/final.spef
    }
    6_grt {
      estimate_parasitics -global_routing
    }
    default {
      estimate_parasitics -placement
    }
  }
}
macro_clock_parasitics
flow_read_sdc_with_tree
macro_clock_parasitics

# The clock gate that drives a macro clock pin, if any.
proc macro_clock_gate {pin} {
  set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  if {$driver eq ""} {
    return ""
  }
  set cell [get_cells -of_objects $driver]
  if {![string match $::env(CTS_CLOCK_GATE) [get_property $cell ref_name]]} {
    return ""
  }
  return $cell
}

# ARRIVALS AND SLACK
# Each SRAM clock pin's arrival against the mean of the level's registers,
# the worst slack on the macro's other inputs and on its gate's enable:
# setup at the slow corner, hold at the others.
set side [expr {$corner eq [lindex $::env(KIT_CORNERS) 0] ? "max" : "min"}]
set output [open $build/reports/macro_clock_${source}_$corner.txt w]
foreach clock [all_clocks] {
  lassign [flow_clock_sinks [get_name $clock]] registers macros
  set own {}
  foreach pin $registers {
    lappend own [lindex [dict get [flow_sink_latency $pin] $corner] 0]
  }
  set mean [expr {[tcl::mathop::+ {*}$own] / [llength $own]}]
  set arrivals {}
  puts $output [format "%-48s %9s %9s %9s %10s %10s" "macro clock pin ([get_name $clock] at $corner)" arrival late "vs mean" "$side slack" "gate enable"]
  set macros [lmap pin $macros {
    expr {[flow_matches_any [get_property [get_cells -of_objects $pin] ref_name] $::env(CTS_MACRO_SINKS)] ? $pin : [continue]}
  }]
  if {![llength $macros]} continue
  foreach pin [lsort -dictionary -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $macros] {
    lassign [dict get [flow_sink_latency $pin] $corner] middle late
    lappend arrivals $middle
    set cell [get_cells -of_objects $pin]
    set worst ""
    foreach path_end [find_timing_paths -to [get_pins -of_objects $cell -filter "direction == input"] -path_delay $side -group_path_count 1000 -endpoint_path_count 1] {
      set pin_name [get_full_name [$path_end pin]]
      set slack [sta::time_sta_ui [$path_end slack]]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    set gate [macro_clock_gate $pin]
    set enable ""
    if {$gate ne ""} {
      set path_end [lindex [find_timing_paths -to [get_pins [get_full_name $gate]/ENA] -path_delay $side] 0]
      set enable [expr {$path_end eq "" ? "none" : [format %.1f [sta::time_sta_ui [$path_end slack]]]}]
    }
    puts $output [format "%-48s %9.1f %9.1f %+9.1f %10s %10s" [get_full_name $pin] $middle $late [expr {$middle - $mean}] \
      [expr {$worst eq "" ? "none" : [format %.1f $worst]}] [expr {$gate eq "" ? "no gate" : $enable}]]
  }
  puts $output [format "%s at %s: %d macro clock pins at %.1f to %.1f ps, registers' mean %.1f ps, %d registers" \
    [get_name $clock] $corner [llength $macros] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean [llength $registers]]
}
close $output
puts "macro_clock: $build/reports/macro_clock_${source}_$corner.txt"
