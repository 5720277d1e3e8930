source flow/common.tcl
source flow/clock.tcl
source flow/scan_chains.tcl
set block [flow_read_db 4_place.odb]
flow_read_libs
flow_read_sdc
source $::env(KIT_DIR)/setRC.tcl
set_routing_layers -signal $::env(PLACE_LAYERS) -clock $::env(PLACE_CLOCK_LAYERS)
flow_restrict_cells $::env(CTS_TREE_VTS)

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the tree is routed on
# the upper layers at about 19. The tree builder sizes its stages by this
# estimate, so it gets the layer that the tree is routed on.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# MACRO CLOCK GATES
# Each SRAM clock pin hangs on a clock gate of its own. The tree builder would
# put those gates on a tree of their own, clocked well apart from the
# registers, so they leave the clock net now and join the register tree once
# it is built, near the leaf of the register that stood nearest to the pin.
proc cts_is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master isSequential] && ![string match $::env(CTS_CLOCK_GATE) [$master getName]]}]
}

proc cts_pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc cts_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
}

set detached {}
foreach inst [flow_macros] {
  set master [[$inst getMaster] getName]
  if {![flow_matches_any $master $::env(CTS_MACRO_SINKS)]} continue
  set clock_pins [lmap pin [get_lib_pins -of_objects [lindex [get_lib_cells */$master] 0]] {
    expr {[get_property $pin is_clock] ? [get_name $pin] : [continue]}
  }]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] ni $clock_pins} continue
    set gate [[cts_driver $net] getInst]
    if {![string match $::env(CTS_CLOCK_GATE) [[$gate getMaster] getName]] || [llength [$net getITerms]] != 2} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not alone behind a clock gate"
    }
    set gate_clock [$gate findITerm CLK]
    lassign [cts_pin_centre $iterm] x y
    set nearest ""
    foreach peer [[$gate_clock getNet] getITerms] {
      set register [$peer getInst]
      if {![cts_is_register $register]} continue
      lassign [$register getLocation] peer_x peer_y
      set distance [expr {abs($peer_x - $x) + abs($peer_y - $y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $peer
        set nearest_distance $distance
      }
    }
    if {$nearest eq ""} {
      error "[$gate getName] shares its clock net with no register"
    }
    $gate_clock disconnect
    $net setSigType CLOCK
    lappend detached [list $gate $iterm $nearest]
  }
}
puts "cts: [llength $detached] macro clock gates detached"

# TREE
# With two corners loaded the tree builder finds no layout for its dummy load
# cell (CTS-0118), so it balances without dummy loads. A level's pre hook may
# change cts_args, for example to build below a trunk of its own with -clk_nets.
set cts_args [list -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -repair_clock_nets -dont_use_dummy_load]
flow_hook cts pre
clock_tree_synthesis {*}$cts_args

# Each gate stands beside its pin, outside the halo, and takes the size that
# gives its pin the arrival that a buffer at the leaf's depth gave it. With
# CTS_MACRO_TAP = parent the gate is fed from the net above the nearest
# register's leaf, so that it stands at that leaf's depth; with leaf it hangs
# on the leaf itself, for a level's tree hook to take further.
set gate_master [[ord::get_db] findMaster $::env(CTS_MACRO_GATE)]
set halo [flow_dbu $::env(FLOOR_HALO)]
foreach entry $detached {
  lassign $entry gate iterm peer
  set leaf [$peer getNet]
  $gate swapMaster $gate_master
  lassign [cts_pin_centre $iterm] x y
  set box [[$iterm getInst] getBBox]
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set x [expr {[$box xMin] - $halo - [$gate_master getWidth]}]
  } else {
    set x [expr {[$box xMax] + $halo}]
  }
  $gate setLocation $x [expr {$y - [$gate_master getHeight] / 2}]
  $gate setPlacementStatus PLACED
  switch $::env(CTS_MACRO_TAP) {
    leaf {
      [$gate findITerm CLK] connect $leaf
    }
    parent {
      set parent ""
      foreach input [[[cts_driver $leaf] getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set parent [$input getNet]
        }
      }
      if {$parent eq ""} {
        error "leaf [$leaf getName] has a driver without an input net"
      }
      [$gate findITerm CLK] connect $parent
    }
    default {
      error "CTS_MACRO_TAP is leaf or parent, not '$::env(CTS_MACRO_TAP)'"
    }
  }
}
puts "cts: [llength $detached] macro clock gates on the tree as [$gate_master getName]"

# SCAN ORDER
scan_reorder

set_placement_padding -global -left 0 -right 0
detailed_placement
estimate_parasitics -placement
flow_read_sdc_with_tree
estimate_parasitics -placement
report_cts -out_file $build/reports/cts_tree.rpt
flow_report_clock_tree tree
flow_hook cts tree
scan_early_heads $::env(CTS_SCAN_HEAD_LEAVES)
estimate_parasitics -placement

# REPAIR
# Setup is repaired at the slow corner and hold at the fast one, with both
# loaded. Setup repair may swap critical cells to SLVT, and hold buffers stay
# LVT. The hold margin covers the difference to flat timing at the top.
flow_restrict_cells $::env(REPAIR_SETUP_VTS)
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns 100
flow_restrict_cells $::env(REPAIR_HOLD_VTS)
repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN) -max_buffer_percent $::env(REPAIR_HOLD_BUFFER_PERCENT)
global_connect
detailed_placement
check_placement -verbose
flow_check_supply_pins
flow_hook cts post

# REPORTS
estimate_parasitics -placement
flow_check_constraints
flow_report_utilization cts
flow_report_clock_tree cts
flow_report_timing cts
flow_write_db 5_cts.odb
