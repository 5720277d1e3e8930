# SPARE CELLS
# Spare groups for metal-only fixes, as the level's plan in
# flow/LEVEL/spares.json lays them out (the specification, "Spare cells").
# A group is a set of LVT gates with their TIELO and TIEHI, and two scan
# flops where its contents say so. Every spare is named
# spare_GROUP_CELL_K, for example spare_g03_NAND2x1_1.
#
# The flops come first, in the scan stage, as scan flops with SE on scan_en
# and their clock pin on their domain's clock, so that the chains take them
# and the tree clocks them like any other register. The gates and ties come
# after global placement, at their group's site, and every spare is then
# placed firm there. Gates and ties are dont-touch from the start; the
# flops only once the last hold repair has run, since the tree builder,
# chain reordering and hold repair all rewire them.
package require json

proc spare_plan {} {
  set file [open flow/$::env(LEVEL)/spares.json]
  set plan [json::json2dict [read $file]]
  close $file
  return $plan
}

proc spare_master {plan base} {
  set master [[ord::get_db] findMaster $base[dict get $plan flavour]]
  if {$master eq "NULL"} {
    error "spares: no cell $base[dict get $plan flavour]"
  }
  return $master
}

# The block instances (partitions) from west to east.
proc spare_partitions {} {
  set found {}
  foreach inst [flow_macros] {
    if {[[$inst getMaster] getType] eq "BLOCK" && ![string match fake* [[$inst getMaster] getName]]} {
      lappend found [list [[$inst getBBox] xMin] $inst]
    }
  }
  return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}

# The groups of the plan, in order, as dicts of name, kind, entry (the
# plan's entry that made it), index, and the cells that it holds as a list
# of {base count}.
proc spare_groups {plan} {
  set groups {}
  set tie_low [dict get $plan tie_low]
  foreach entry [dict get $plan groups] {
    set prefix [dict get $entry name]
    switch [dict get $entry contents] {
      full { set cells [concat [dict get $plan cells] [list [list [dict get $plan flop] [dict get $plan flops]]]] }
      gates { set cells [dict get $plan cells] }
      flops { set cells [list [list $tie_low 1] [list [dict get $plan flop] [dict get $plan flops]]] }
      default { error "spares: unknown contents [dict get $entry contents]" }
    }
    switch [dict get $entry kind] {
      grid { set count [expr {[dict get $entry columns] * [dict get $entry rows]}] }
      partitions { set count [llength [spare_partitions]] }
      domain { set count 1 }
      default { error "spares: unknown kind [dict get $entry kind]" }
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend groups [dict create name [format "%s%02d" $prefix $index] entry $entry index $index cells $cells]
    }
  }
  return $groups
}

proc spare_name {group base k} {
  return spare_[dict get $group name]_${base}_$k
}

proc spare_clock {group} {
  set entry [dict get $group entry]
  return [expr {[dict exists $entry clock] ? [dict get $entry clock] : "clk"}]
}

# SCAN STAGE: the flops.
proc spare_create_flops {} {
  set plan [spare_plan]
  set block [ord::get_db_block]
  set flop [dict get $plan flop]
  set master [spare_master $plan $flop]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set created 0
  foreach group [spare_groups $plan] {
    foreach pair [dict get $group cells] {
      lassign $pair base count
      if {$base ne $flop} continue
      set clock [[$block findBTerm [spare_clock $group]] getNet]
      for {set k 0} {$k < $count} {incr k} {
        set inst [odb::dbInst_create $block $master [spare_name $group $base $k]]
        [$inst findITerm CLK] connect $clock
        [$inst findITerm SE] connect $scan_enable
        incr created
      }
    }
  }
  puts "spares: $created spare flops"
}

# Area of the spare cells, which the core sizing leaves out.
proc spare_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set master [$inst getMaster]
    set area [expr {$area + [flow_um [$master getWidth]] * [flow_um [$master getHeight]]}]
  }
  return $area
}

# BOXES, in dbu: the core; the top's north band, from the partitions' north
# edge (with the halo) to the core's north edge; and the top's south strip's
# spare rows, the highest rows below the partitions.
proc spare_box {name} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  switch $name {
    core {
      return [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
    }
    north_band {
      set y 0
      foreach inst [spare_partitions] {
        set y [expr {max($y, [[$inst getBBox] yMax])}]
      }
      return [list [$core xMin] [expr {$y + [flow_dbu $::env(FLOOR_HALO)]}] [$core xMax] [$core yMax]]
    }
    south_strip {
      set y [$core yMax]
      foreach inst [spare_partitions] {
        set y [expr {min($y, [[$inst getBBox] yMin])}]
      }
      set tops {}
      foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $y} {
          lappend tops [$box yMax]
        }
      }
      set tops [lsort -integer -unique $tops]
      set spare [lrange $tops end-[expr {$::env(FLOOR_TX_SPARE_ROWS) - 1}] end]
      set height [expr {[lindex $spare 0] - [lindex $tops end-$::env(FLOOR_TX_SPARE_ROWS)]}]
      return [list [$core xMin] [expr {[lindex $spare 0] - $height}] [$core xMax] [lindex $spare end]]
    }
  }
  error "spares: unknown box $name"
}

# The anchor of a group, in dbu: a grid point of its box, the middle of its
# partition's span in the strip, or the centre of its clock domain's own
# registers.
proc spare_anchor {group} {
  set entry [dict get $group entry]
  set index [dict get $group index]
  lassign [spare_box [dict get $entry box]] x0 y0 x1 y1
  switch [dict get $entry kind] {
    grid {
      set columns [dict get $entry columns]
      set rows [dict get $entry rows]
      set column [expr {$index % $columns}]
      set row [expr {$index / $columns}]
      return [list [expr {round($x0 + ($column + 0.5) * ($x1 - $x0) / $columns)}] \
        [expr {round($y0 + ($row + 0.5) * ($y1 - $y0) / $rows)}]]
    }
    partitions {
      set box [[lindex [spare_partitions] $index] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {($y0 + $y1) / 2}]]
    }
    domain {
      set clock [spare_clock $group]
      set sx 0
      set sy 0
      set n 0
      foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} continue
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential] || [$inst findITerm CLK] eq "NULL"} continue
        if {[string match $::env(CTS_CLOCK_GATE) [$master getName]]} continue
        if {[scan_clock_port [$inst findITerm CLK]] ne $clock} continue
        set box [$inst getBBox]
        incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
        incr n
      }
      if {!$n} {
        error "spares: no register on $clock"
      }
      return [list [expr {$sx / $n}] [expr {$sy / $n}]]
    }
  }
}

# FREE SITES
# Rows inside a box, each with its free spans: fixed instances (macros with
# their own halo or FLOOR_HALO, taps, port buffers, spares already placed) and hard blockages
# are taken out. Placed cells that can still move do not count, since the
# detailed placer moves them off the spares.
proc spare_free_rows {box} {
  lassign $box bx0 by0 bx1 by1
  set block [ord::get_db_block]
  set halo [flow_dbu $::env(FLOOR_HALO)]
  set obstacles {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} continue
    set b [$inst getBBox]
    lassign {0 0 0 0} left bottom right top
    if {[[$inst getMaster] isBlock]} {
      set own [$inst getHalo]
      if {$own ne "NULL"} {
        lassign [list [$own xMin] [$own yMin] [$own xMax] [$own yMax]] left bottom right top
      } else {
        lassign [list $halo $halo $halo $halo] left bottom right top
      }
    }
    lappend obstacles [list [expr {[$b xMin] - $left}] [expr {[$b yMin] - $bottom}] [expr {[$b xMax] + $right}] [expr {[$b yMax] + $top}]]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set b [$blockage getBBox]
    lappend obstacles [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
  }
  set rows {}
  foreach row [$block getRows] {
    set b [$row getBBox]
    if {[$b yMin] < $by0 || [$b yMax] > $by1 || [$b xMax] <= $bx0 || [$b xMin] >= $bx1} continue
    set site [[$row getSite] getWidth]
    set spans [list [list [expr {max([$b xMin], $bx0)}] [expr {min([$b xMax], $bx1)}]]]
    foreach o $obstacles {
      lassign $o ox0 oy0 ox1 oy1
      if {$oy0 >= [$b yMax] || $oy1 <= [$b yMin]} continue
      set kept {}
      foreach span $spans {
        lassign $span s0 s1
        if {$ox1 <= $s0 || $ox0 >= $s1} {
          lappend kept $span
          continue
        }
        if {$ox0 > $s0} { lappend kept [list $s0 $ox0] }
        if {$ox1 < $s1} { lappend kept [list $ox1 $s1] }
      }
      set spans $kept
    }
    lappend rows [list $row [$b xMin] [$b yMin] [$b yMax] $site $spans]
  }
  return $rows
}

# The free position nearest the anchor for a cell of this width, as
# {row_index x}; spans are site-aligned from the row's origin.
proc spare_nearest {rows width ax ay} {
  set best ""
  set best_cost 0
  set index 0
  foreach entry $rows {
    lassign $entry row origin y0 y1 site spans
    set dy [expr {abs(($y0 + $y1) / 2 - $ay)}]
    foreach span $spans {
      lassign $span s0 s1
      set lo [expr {$origin + int(ceil(double($s0 - $origin) / $site)) * $site}]
      set hi [expr {$origin + int(floor(double($s1 - $width - $origin) / $site)) * $site}]
      if {$hi < $lo} continue
      set x [expr {$origin + round(double($ax - $width / 2 - $origin) / $site) * $site}]
      set x [expr {min(max($x, $lo), $hi)}]
      set cost [expr {abs($x + $width / 2 - $ax) + $dy}]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $index $x]
        set best_cost $cost
      }
    }
    incr index
  }
  if {$best eq ""} {
    error "spares: no free site near ([flow_um $ax], [flow_um $ay])"
  }
  return $best
}

proc spare_take {rows index x width} {
  set entry [lindex $rows $index]
  set kept {}
  foreach span [lindex $entry 5] {
    lassign $span s0 s1
    if {$x + $width <= $s0 || $x >= $s1} {
      lappend kept $span
      continue
    }
    if {$x > $s0} { lappend kept [list $s0 $x] }
    if {$x + $width < $s1} { lappend kept [list [expr {$x + $width}] $s1] }
  }
  return [lreplace $rows $index $index [lreplace $entry 5 5 $kept]]
}

# PLACE STAGE, after global placement: the gates and ties, and every spare
# placed firm at its group's site. Cells take their site widest first, so
# that each group packs round its anchor.
proc spare_place {} {
  set plan [spare_plan]
  set block [ord::get_db_block]
  set flop [dict get $plan flop]
  set tie_low [dict get $plan tie_low]
  set gates 0
  set flops 0
  foreach group [spare_groups $plan] {
    set insts {}
    foreach pair [dict get $group cells] {
      lassign $pair base count
      for {set k 0} {$k < $count} {incr k} {
        set name [spare_name $group $base $k]
        if {$base eq $flop} {
          set inst [$block findInst $name]
          if {$inst eq "NULL"} {
            error "spares: $name was not created in the scan stage"
          }
          incr flops
        } else {
          set inst [odb::dbInst_create $block [spare_master $plan $base] $name]
          incr gates
        }
        lappend insts $inst
      }
    }

    # Each input, and the flops' D, on the group's TIELO.
    set tie [$block findInst [spare_name $group $tie_low 0]]
    set low [odb::dbNet_create $block spare_[dict get $group name]_low]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $low
      }
    }
    foreach inst $insts {
      if {[[$inst getMaster] getName] eq [[spare_master $plan $flop] getName]} {
        [$inst findITerm D] connect $low
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
    }
    # Dont-touch only once connected, supplies included: odb refuses to
    # connect a dont-touch instance (ODB-0369), and global_connect passes it by.
    global_connect
    $low setDoNotTouch 1
    foreach inst $insts {
      if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
      }
    }

    lassign [spare_anchor $group] ax ay
    set rows [spare_free_rows [spare_box [dict get [dict get $group entry] box]]]
    # The first cell takes the free site nearest the anchor, and the rest
    # pack round that cell. Round the anchor alone, a group whose anchor
    # fell on a bank split to both sides of it.
    set sorted [lsort -integer -decreasing -index 0 [lmap inst $insts {list [[$inst getMaster] getWidth] $inst}]]
    foreach pair $sorted {
      lassign $pair width inst
      lassign [spare_nearest $rows $width $ax $ay] index x
      set row [lindex [lindex $rows $index] 0]
      set y [lindex [lindex $rows $index] 2]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set rows [spare_take $rows $index $x $width]
      if {$inst eq [lindex $sorted 0 1]} {
        set ax [expr {$x + $width / 2}]
        set ay [expr {$y + [[$inst getMaster] getHeight] / 2}]
      }
    }
  }
  puts "spares: [llength [spare_groups $plan]] groups, $gates gates and ties, $flops flops placed"
}

# After the last hold repair: the flops become dont-touch too.
proc spare_hold_flops {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
      incr count
    }
  }
  puts "spares: $count spare flops set dont-touch"
}
