source flow/common.tcl
source flow/clock.tcl
set block [flow_read_db eco_route.odb]
flow_read_libs
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)

# CHECKS
# The fix moves no cell and leaves every net routed.
check_placement -verbose
if {![design_is_routed -verbose]} {
  error "fix: unrouted nets"
}
flow_check_supply_pins

# OUTPUTS
# As the final stage writes them, with taps and fillers left out of the
# netlist, and the parasitics extracted after the database is written.
set physical [lmap master [concat {*}[lmap lib [[ord::get_db] getLibs] {$lib getMasters}]] {
  expr {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} ? [$master getName] : [continue]}
}]
flow_write_db final.odb
write_verilog -remove_cells $physical $build/final.v
write_def $build/final.def
report_wire_length -detailed_route -summary

# TIMING
flow_extract $build/final.spef
flow_read_spef $build/final.spef
flow_read_sdc_with_tree
flow_read_spef $build/final.spef
flow_check_constraints
flow_report_timing fix
