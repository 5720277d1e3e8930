source flow/common.tcl
source flow/pins.tcl
set block [flow_read_db 1_scan.odb]
flow_read_libs
flow_read_sdc

# CORE SIZE
# Sized for the utilization after routing, with the cells' growth from the
# scan netlist to routing.
# Spare cells stay out of the sizing area, so that the core keeps its size;
# they count in the routed utilization.
source flow/spares.tcl
lassign [flow_report_cells scan] cells cell_area macro_area
set cell_area [expr {$cell_area - [spare_area]}]
set core_area [expr {($cell_area * $::env(FLOOR_GROWTH) + $macro_area) / $::env(FLOOR_UTILIZATION)}]
set step 1.08
set width [expr {$step * ceil(sqrt($core_area / $::env(FLOOR_ASPECT)) / $step)}]
set height [expr {$step * ceil($core_area / $width / $step)}]
set margin $::env(FLOOR_MARGIN)
initialize_floorplan -site $::env(KIT_SITE) \
  -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
source $::env(KIT_DIR)/openRoad/make_tracks.tcl

# BANKS
# Two facing pairs in the centre. The kit puts every pin on the macro's
# west edge, so the west pair is mirrored and all pins face the channel.
set banks [flow_insts_of $::env(FLOOR_BANK)]
if {[llength $banks] != 4} {
  error "expected four $::env(FLOOR_BANK) banks, found [llength $banks]"
}
set core [$block getCoreArea]
set bank_width [flow_um [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [flow_um [[[lindex $banks 0] getMaster] getHeight]]
set centre_x [expr {[flow_um [$core xMin]] + $width / 2}]
set centre_y [expr {[flow_um [$core yMin]] + round($height / 2 / 0.54) * 0.54}]
set east_x [expr {[flow_um [$core xMin]] + round(($centre_x + $::env(FLOOR_CHANNEL) / 2.0 - [flow_um [$core xMin]]) / 0.054) * 0.054}]
set west_x [expr {$east_x - $::env(FLOOR_CHANNEL) - $bank_width}]

# The banks of a pair stand a row pair apart, because place_macro takes
# abutting macros for overlapping ones.
set gap 0.54
set upper_y [expr {$centre_y + $gap / 2}]
set lower_y [expr {$centre_y - $gap / 2 - $bank_height}]
foreach bank $banks x [list $west_x $west_x $east_x $east_x] y [list $upper_y $lower_y $upper_y $lower_y] orient {MY MY R0 R0} {
  place_macro -macro_name [$bank getName] -location [list $x $y] -orientation $orient
  $bank setPlacementStatus FIRM
}

# Each bank's pins must lie on its channel side.
foreach bank $banks {
  set box [$bank getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_x {}
  foreach iterm [$bank getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    lappend pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  }
  set side [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x] > $centre ? "east" : "west"}]
  set channel_side [expr {$centre < [flow_dbu $centre_x] ? "east" : "west"}]
  if {$side ne $channel_side} {
    error "[$bank getName] has its pins on the $side, away from the channel"
  }
}
flow_check_macros

# PINS
# Control, enqueue and configuration on the north edge with clk in the
# middle, transmit links on the south edge in port order. Each scan chain
# runs through a stripe of the core, and its pins stand above the stripe.
set chains [llength $::env(SCAN_CHAINS)]
set scan {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set north_west [flow_ports {enq_* rst_n scan_en test_mode}]
set north_east [flow_ports {cfg_* fill_* admission_*}]
set south [flow_transmit_ports 64]
flow_check_all_ports_placed [concat $north_west clk $scan $north_east $south]

set layer $::env(FLOOR_PIN_LAYER)
set x_min [expr {[flow_um [$core xMin]] + 1}]
set x_max [expr {[flow_um [$core xMax]] - 1}]
set top [flow_um [[$block getDieArea] yMax]]
flow_place_pin clk $layer $centre_x $top
for {set chain 0} {$chain < $chains} {incr chain} {
  set x [expr {[flow_um [$core xMin]] + ($chain + 0.5) * $width / $chains}]
  flow_place_pin "scan_in\[$chain\]" $layer [expr {$x - 0.5}] $top
  flow_place_pin "scan_out\[$chain\]" $layer [expr {$x + 0.5}] $top
}
flow_place_pin_row $north_west $layer $x_min [expr {$centre_x - 1}] $top
flow_place_pin_row $north_east $layer [expr {$centre_x + 1}] $x_max $top
flow_place_pin_row $south $layer $x_min $x_max 0

# TAPS
# Rows under the minimum width, which would hold cells too far from a tap, are removed.
tapcell -distance $::env(FLOOR_TAP_DISTANCE) -tapcell_master $::env(KIT_TAP) -endcap_master $::env(KIT_TAP) \
  -halo_width_x $::env(FLOOR_HALO) -halo_width_y $::env(FLOOR_HALO) -row_min_width $::env(FLOOR_ROW_MIN)

flow_report_utilization floorplan
flow_write_db 2_floorplan.odb
