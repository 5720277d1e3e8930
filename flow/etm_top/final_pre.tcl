# ROUTED SETUP ECO
# Detailed routing costs the top setup that global route had met (run T18:
# +0.1 ps at global route, -36.9 ps on the routed wires at SS). The final
# stage times the routed top on its own extracted wires, and where setup
# misses, repair may only swap cells on the failing paths to their SLVT
# twins. A twin has the same outline and pins, so every routed wire stays
# as it is and nothing is routed again. A swap that changes a cell's outline
# or pins stops the stage.
#
# An ECO that adds or moves cells needs the detailed router on the routed
# database, and in this flow that routes every net again (run T18's trial
# started over on all 370,000 wires), so hold is repaired before routing.
source $::env(KIT_DIR)/setRC.tcl

proc eco_time {} {
  flow_extract $::build/eco.spef
  flow_read_spef $::build/eco.spef
  flow_read_sdc_with_tree
  flow_read_spef $::build/eco.spef
}

proc eco_setup {} {
  lassign $::env(KIT_CORNERS) slow fast
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $slow] max]]
}

# Outline and pin shapes of a master, to compare twins by.
proc eco_outline {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

eco_time
flow_report_timing eco_before
set setup [eco_setup]
puts [format "eco: routed setup WNS %.1f ps at SS" $setup]
if {$setup >= $::env(FINAL_ECO_SETUP_MARGIN)} {
  puts "eco: nothing to repair"
} else {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getMaster]
  }
  # Repair marks the nets of a swapped cell for the global router, which
  # must hold the design for that.
  global_route -start_incremental
  flow_restrict_cells $::env(REPAIR_SETUP_VTS)
  repair_timing -setup -setup_margin $::env(FINAL_ECO_SETUP_MARGIN) -repair_tns 100 -sequence "vt_swap"
  global_route -end_incremental
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      error "eco: repair added $name"
    }
    set old [dict get $before $name]
    if {$old ne [$inst getMaster]} {
      if {[eco_outline $old] ne [eco_outline [$inst getMaster]]} {
        error "eco: $name went from [$old getName] to [[$inst getMaster] getName], another outline"
      }
      incr swapped
    }
  }
  puts "eco: $swapped cells swapped to their twins"
  flow_report_timing eco_after
  puts [format "eco: routed setup WNS %.1f ps at SS after the swaps" [eco_setup]]
}
