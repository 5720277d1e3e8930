source flow/common.tcl
source flow/clock.tcl
set block [flow_read_db 5_cts.odb]
flow_read_libs
source $::env(KIT_DIR)/setRC.tcl
estimate_parasitics -placement
flow_read_sdc_with_tree
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)

# LAYER ADJUSTMENTS
# Capacity held back on each layer for the detailed router's pin access and
# vias, as pairs of layer and fraction.
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
flow_hook grt pre

# GLOBAL ROUTE
# A run that leaves overflow stops here with its database, so that the
# congestion can be read before any detailed routing.
set congestion $build/reports/grt_congestion.rpt
file delete $congestion
if {[catch {global_route -congestion_report_file $congestion -congestion_iterations $::env(GRT_ITERATIONS) -verbose} message]} {
  flow_write_db 6_grt_failed.odb
  error "global route: $message"
}
estimate_parasitics -global_routing
flow_report_timing grt_routed

# REPAIR
# Timing is repaired on the routed wires, setup with SLVT allowed and hold
# with LVT buffers. Each step is routed again incrementally and the wires
# estimated afresh before the next, because a step judges the nets that it
# changed by placement estimates, which read up to 60 ps optimistic here.
proc grt_incremental {body} {
  global_route -start_incremental
  uplevel 1 $body
  detailed_placement
  global_route -end_incremental -congestion_report_file $::build/reports/grt_congestion.rpt
  estimate_parasitics -global_routing
}

flow_restrict_cells $::env(REPAIR_SETUP_VTS)
grt_incremental {
  repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN)
}
for {set round 1} {$round <= $::env(GRT_SETUP_ROUNDS)} {incr round} {
  grt_incremental {
    repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns 100
  }
  flow_report_timing grt_setup_$round
}
flow_restrict_cells $::env(REPAIR_HOLD_VTS)
grt_incremental {
  repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN) -max_buffer_percent $::env(REPAIR_HOLD_BUFFER_PERCENT)
}
# Repair can leave a few endpoints short of its margin (RSZ-0064), such as
# the first flop of a chain behind its scan input. Each round gives every
# such endpoint a buffer at its pin, where setup keeps twice the margin.
proc grt_hold_leftovers {margin buffer} {
  set added 0
  for {set round 1} {$round <= 4} {incr round} {
    # The path ends are read in full before any other query, which frees them.
    set names {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
      set pin [$path_end pin]
      if {![$pin is_top_level_port]} {
        lappend names [get_full_name $pin]
      }
    }
    set pins {}
    foreach name [lsort -unique $names] {
      set setup [get_property [get_pins $name] slack_max]
      if {$setup eq "INF" || $setup > 2 * $margin} {
        dict set pins $name 1
      }
    }
    if {![dict size $pins]} break
    grt_incremental {
      foreach name [dict keys $pins] {
        set pin [get_pins $name]
        set box [[sta::sta_to_db_pin $pin] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        insert_buffer -buffer_cell $buffer -net [get_nets -of_objects $pin] -load_pins $pin \
          -location [list [flow_um $x] [flow_um $y]] -buffer_name hold_leftover_$added -net_name hold_leftover_${added}_net
        incr added
      }
    }
    puts "grt: hold round $round, [dict size $pins] endpoints under $margin ps buffered"
  }
  puts "grt: $added buffers on endpoints that repair left under its hold margin"
}
grt_hold_leftovers $::env(REPAIR_HOLD_MARGIN) [lindex $::env(KIT_BUFFER) 0]

# This was the last hold repair, so the spare flops become dont-touch.
source flow/spares.tcl
spare_hold_flops
global_connect
check_placement -verbose
flow_check_supply_pins

# ANTENNAS
# Diodes are inserted only where the kit has both rules and a diode cell.
if {$::env(GRT_DIODE) ne ""} {
  repair_antennas $::env(GRT_DIODE) -iterations 5 -ratio_margin 20
  check_placement -verbose
}
check_antennas -report_file $build/reports/grt_antennas.rpt
flow_hook grt post

# REPORTS
flow_check_constraints
report_wire_length -global_route -summary
flow_report_utilization grt
flow_report_clock_tree grt
flow_report_timing grt
flow_write_db 6_grt.odb
