# ROUTED ECO
# Detailed routing costs setup that global route had met (top run T18:
# +0.1 ps at global route, -36.9 ps on the routed wires at SS). The final
# stage times the routed level on the route stage's extracted wires, and
# where setup misses, it swaps the cells of the failing paths to their SLVT
# twins. Drivers of pins over Liberty's slew limit are swapped the same way.
# A twin has the same outline and pins, so every routed wire stays as it is
# and nothing is routed again. A twin with another outline or other pins
# stops the stage.
#
# The swaps are made here and not by repair_timing: its VT swaps on T18
# went through the global router's incremental update, which took the
# detailed wires off 169 nets. An ECO that adds or moves cells needs the
# detailed router, which in this flow routes every net again on a routed
# database (T18's trial restarted on all of them), so hold is repaired
# before routing. The margin that setup is repaired to also guards hold: a
# cell whose outputs have less hold slack than FINAL_ECO_SETUP_MARGIN keeps
# its Vt.
source $::env(KIT_DIR)/setRC.tcl

# The ECO times the routed wires by the route stage's own extraction. No
# extraction runs here: it drops the router's patches from the database,
# and on run T20 an ECO that extracted first left 18,078 M2 minimum-area
# and over 4,000 corner-spacing misses, and four M2 shapes missing from the
# GDS, in the final database. Swaps change no wire, so that SPEF holds.
proc eco_time {} {
  flow_read_spef $::build/7_route.spef
  flow_read_sdc_with_tree
  flow_read_spef $::build/7_route.spef
}

proc eco_worst {side} {
  lassign $::env(KIT_CORNERS) slow fast
  if {$side eq "max"} {
    return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $slow] max]]
  }
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $fast] min]]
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

# The SLVT twin of a combinational LVT cell, or nothing. The top's tx_ port
# buffers are dont-touch and keep their cells.
proc eco_twin {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^(.*)_ASAP7_75t_L$} $name -> base]} {
    return ""
  }
  if {[$master isSequential] || [$master getType] ne "CORE" || [string match ICG* $name]} {
    return ""
  }
  if {[$inst isDoNotTouch]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL"} {
    return ""
  }
  if {[eco_outline $master] ne [eco_outline $twin]} {
    error "eco: $name and [$twin getName] differ in outline or pins"
  }
  return $twin
}

# Hold slack at the instance's outputs, the worst over corners.
proc eco_hold_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} continue
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The ECO itself, run once the final stage has read the routed database.
proc eco_setup_swaps {} {
  global build block
  eco_time
  flow_report_timing eco_before
  set setup [eco_worst max]
  set hold [eco_worst min]
  puts [format "eco: routed setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" $setup $hold]
  set margin $::env(FINAL_ECO_SETUP_MARGIN)
  set swapped 0
  set kept 0
  for {set round 1} {$round <= 20 && [eco_worst max] < $margin} {incr round} {
    # The paths are read in full before any other query, which would free
    # them.
    set on_paths {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
        -slack_max $margin -sort_by_slack] {
      set path [$path_end path]
      if {$path eq "NULL"} continue
      foreach pin [$path pins] {
        if {$pin eq "NULL" || [$pin is_top_level_port]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst ne "NULL" && $inst ne ""} {
          dict set on_paths [$inst getName] 1
        }
      }
    }
    set candidates {}
    foreach name [dict keys $on_paths] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      set twin [eco_twin $inst]
      if {$twin eq ""} continue
      if {[eco_hold_slack $inst] < $margin} {
        incr kept
        continue
      }
      dict set candidates $name [list $inst $twin]
    }
    if {![dict size $candidates]} break
    dict for {name pair} $candidates {
      lassign $pair inst twin
      $inst swapMaster $twin
      incr swapped
    }
    puts [format "eco: round %d, %d cells swapped, setup WNS %.1f ps" $round [dict size $candidates] [eco_worst max]]
  }
  puts [format "eco: %d cells swapped to SLVT, %d left for their hold slack; setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" \
    $swapped $kept [eco_worst max] [eco_worst min]]
  if {$swapped} {
    flow_report_timing eco_after
  }
}

# Pins over Liberty's slew limit at any loaded corner, from the violators
# report, whose rows end in VIOLATED.
proc eco_slew_pins {} {
  set path $::build/reports/eco_slew.rpt
  report_check_types -max_slew -violators > $path
  set file [open $path]
  set pins {}
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*(\S+)\s+.*\(VIOLATED\)\s*$} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $file
  return [lsort -unique $pins]
}

# Drivers of the nets of those pins go to their SLVT twins, under the same
# hold guard.
proc eco_slew_swaps {} {
  set pins [eco_slew_pins]
  set swapped 0
  set drivers {}
  foreach pin $pins {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set drivers [get_name [get_cells -of_objects $driver]] 1
    }
  }
  foreach name [dict keys $drivers] {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} continue
    set twin [eco_twin $inst]
    if {$twin eq "" || [eco_hold_slack $inst] < $::env(FINAL_ECO_SETUP_MARGIN)} continue
    $inst swapMaster $twin
    incr swapped
  }
  puts [format "eco: %d pins over the slew limit, %d drivers swapped to SLVT, %d pins over after" \
    [llength $pins] $swapped [llength [eco_slew_pins]]]
}

# HOLD RESERVE
# Routing took up to 18 ps of hold at FF from the global route's estimate on
# the top (T31), on paths that hold repair had left above its margin, and
# left two of them under the +5 ps that metal-only fixes need. Each path
# under FINAL_ECO_HOLD_MARGIN at FF gets slower cells by Vt alone, so that no
# wire changes: its SLVT data cells go to LVT, the tx_ port buffers among
# them, while their setup slack stays above FINAL_ECO_SETUP_MARGIN. A path
# without such a cell, a spare flop's QN into the next scan input, instead
# takes an LVT leaf buffer on its launch clock and the nearest LVT cell of
# its capture clock's last three in SLVT. A round that leaves worse hold or setup than
# before is undone.
proc eco_vt_twin {inst vt} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![regexp {^(.*)_ASAP7_75t_(L|SL)$} [$master getName] -> base from]} {
    return ""
  }
  if {$from eq $vt} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    return ""
  }
  if {[eco_outline $master] ne [eco_outline $twin]} {
    error "eco: [$master getName] and [$twin getName] differ in outline or pins"
  }
  return $twin
}

proc eco_setup_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} continue
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The clock buffers and gates that lead to a register's clock pin, up to
# three, nearest first.
proc eco_clock_drivers {inst} {
  set drivers {}
  set iterm [$inst findITerm CLK]
  while {$iterm ne "NULL" && [llength $drivers] < 3} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver ""
    foreach peer [$net getITerms] {
      if {[$peer isOutputSignal]} {
        set driver [$peer getInst]
      }
    }
    if {$driver eq ""} break
    lappend drivers $driver
    set iterm [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
  }
  return $drivers
}

proc eco_hold_swaps {} {
  global block
  set margin $::env(FINAL_ECO_HOLD_MARGIN)
  set swapped 0
  for {set round 1} {$round <= 5 && [eco_worst min] < $margin} {incr round} {
    set hold_before [eco_worst min]
    set setup_before [eco_worst max]
    # The paths are read in full before any other query, which would free
    # them.
    set on_paths {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
        -slack_max $margin -sort_by_slack] {
      set path [$path_end path]
      if {$path eq "NULL"} continue
      # The path's pins include its launch clock, which is left out here.
      set cells {}
      set launch ""
      set capture ""
      foreach pin [$path pins] {
        if {$pin eq "NULL" || [$pin is_top_level_port] || [sta::is_clock $pin]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL" || $inst eq ""} continue
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
          if {[get_property $pin direction] eq "output"} {
            set launch $inst
          } else {
            set capture $inst
          }
        } elseif {[lsearch -exact $cells $inst] < 0} {
          lappend cells $inst
        }
      }
      lappend on_paths [list $cells $launch $capture]
    }
    set swaps {}
    foreach entry $on_paths {
      lassign $entry cells launch capture
      set slower {}
      foreach inst $cells {
        set twin [eco_vt_twin $inst L]
        if {$twin ne "" && [eco_setup_slack $inst] > $::env(FINAL_ECO_SETUP_MARGIN)} {
          lappend slower [list $inst $twin]
        }
      }
      if {![llength $slower] && $launch ne "" && $capture ne ""} {
        set leaf [lindex [eco_clock_drivers $launch] 0]
        if {$leaf ne ""} {
          set twin [eco_vt_twin $leaf L]
          if {$twin ne ""} {
            lappend slower [list $leaf $twin]
          }
        }
        foreach driver [eco_clock_drivers $capture] {
          set twin [eco_vt_twin $driver SL]
          if {$twin ne ""} {
            lappend slower [list $driver $twin]
            break
          }
        }
      }
      puts "eco: hold path to [expr {$capture eq "" ? "a port" : [$capture getName]}] through [llength $cells] cells takes [lmap pair $slower {[lindex $pair 0] getName}]"
      foreach pair $slower {
        dict set swaps [[lindex $pair 0] getName] $pair
      }
    }
    if {![dict size $swaps]} break
    set undo {}
    dict for {name pair} $swaps {
      lassign $pair inst twin
      set touch [$inst isDoNotTouch]
      lappend undo [list $inst [$inst getMaster] $touch]
      $inst setDoNotTouch 0
      $inst swapMaster $twin
      $inst setDoNotTouch $touch
    }
    set hold [eco_worst min]
    set setup [eco_worst max]
    if {$hold <= $hold_before || $setup < min($setup_before, $::env(FINAL_ECO_SETUP_MARGIN))} {
      foreach entry $undo {
        lassign $entry inst master touch
        $inst setDoNotTouch 0
        $inst swapMaster $master
        $inst setDoNotTouch $touch
      }
      puts [format "eco: hold round %d undone, it gave hold %.1f ps and setup %.1f ps" $round $hold $setup]
      break
    }
    incr swapped [dict size $swaps]
    puts [format "eco: hold round %d, %d cells swapped: [join [dict keys $swaps] {, }]; hold WNS %.1f ps at FF, setup WNS %.1f ps at SS" \
      $round [dict size $swaps] $hold $setup]
  }
  puts [format "eco: %d cells swapped for hold; setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" $swapped [eco_worst max] [eco_worst min]]
}

eco_setup_swaps
eco_slew_swaps
if {$::env(FINAL_ECO_HOLD_MARGIN) ne ""} {
  eco_hold_swaps
}
