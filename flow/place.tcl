source flow/common.tcl
set block [flow_read_db 3_pdn.odb]
flow_read_libs
flow_read_sdc
source $::env(KIT_DIR)/setRC.tcl
set_routing_layers -signal $::env(PLACE_LAYERS) -clock $::env(PLACE_CLOCK_LAYERS)
flow_restrict_cells $::env(PLACE_VTS)

# NETLIST CLEAN-UP
# Synthesis buffers go, and repair buffers placed nets afresh. Each tie load
# gets a tie cell of its own.
remove_buffers
foreach tie [list $::env(KIT_TIE_LOW) $::env(KIT_TIE_HIGH)] {
  lassign $tie cell pin
  repair_tie_fanout [lindex [get_lib_pins */$cell/$pin] 0]
}

# PORT BUFFERS
# Every port that switches gets a buffer next to its pin. Scan ports get
# theirs when the chains are stitched. A port whose buffer the floorplan
# placed already is dont-touch, and buffer_ports passes it by with a warning
# each (RSZ-0084, RSZ-0085).
source flow/buffer_tree.tcl
suppress_message RSZ 84
suppress_message RSZ 85
buffer_ports

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY)
flow_hook place global

# SPARE CELLS
# Gates and ties are created at their groups' sites, and every spare is
# placed firm there before the chains are stitched by location.
source flow/scan_chains.tcl
source flow/spares.tcl
spare_place

# SCAN CHAINS
scan_stitch

# BUFFER TREES
foreach net $::env(PLACE_TREE_NETS) {
  flow_buffer_tree $net $::env(PLACE_TREE_LEAF) $::env(PLACE_TREE_BUFFER)
}

# REPAIR
# A level may cap the wire between repeaters (PLACE_MAX_WIRE_LENGTH, in um).
estimate_parasitics -placement
set repair_arguments [list -slew_margin $::env(REPAIR_SLEW_MARGIN)]
if {$::env(PLACE_MAX_WIRE_LENGTH) ne ""} {
  lappend repair_arguments -max_wire_length $::env(PLACE_MAX_WIRE_LENGTH)
}
repair_design {*}$repair_arguments
global_connect

# DETAILED PLACEMENT
detailed_placement
# optimize_mirroring is left out: on one placement it flipped one to five
# other cells in each of three runs, since this OpenROAD breaks its ties in
# heap order.
check_placement -verbose
flow_check_macros
flow_check_supply_pins

# REPORTS
estimate_parasitics -placement
flow_check_constraints
flow_report_utilization place
flow_report_timing place
flow_write_db 4_place.odb
