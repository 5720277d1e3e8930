source flow/common.tcl
source flow/clock.tcl

# Detailed routing takes most of the run, so it gets eight threads. Its result
# repeats at a fixed count.
set_thread_count 8
set block [flow_read_db 6_grt.odb]
flow_read_libs
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
if {![grt::have_routes]} {
  error "6_grt.odb holds no global route"
}
flow_hook route pre

# DETAILED ROUTE
detailed_route -output_drc $build/reports/route_drc.rpt -output_maze $build/reports/route_maze.log \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
set violations [drt::detailed_route_num_drvs]
check_antennas -report_file $build/reports/route_antennas.rpt
flow_hook route post

# CHECKS
# A run with violations or open nets keeps its database under another name.
# Extraction drops the router's patches, so the database is written first.
if {$violations || ![design_is_routed -verbose]} {
  flow_write_db 7_route_failed.odb
  error "route: $violations violations or unrouted nets, see $build/reports/route_drc.rpt"
}
flow_write_db 7_route.odb

# REPORTS
flow_extract $build/7_route.spef
flow_read_spef $build/7_route.spef
flow_read_sdc_with_tree
flow_read_spef $build/7_route.spef
flow_check_constraints
report_wire_length -detailed_route -summary
flow_report_utilization route
flow_report_clock_tree route
flow_report_timing route
