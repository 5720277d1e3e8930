# TAP DELAYS
# A partition's registers arrive its own tree's latency after its clock pin,
# so the top's registers and SRAMs must arrive that much later than the
# partition pins. The SRAMs count with the registers of the tap that they
# hang on. The partition's views fold that latency into their arcs, so it
# comes in as a figure, the partition's own mean at the corner where the top
# is balanced (CTS_PARTITION_LATENCY at CTS_BALANCE_CORNER). Each half of
# the trunk gets a chain of buffers ahead of its taps for the bulk of the
# delay, and each tap a few more for the rest. Arrivals are taken midway
# between early and late.
#
# The caller defines tree_change, which makes one change to the tree and
# brings the parasitics up to date, so that a later stage can balance again
# on its own wires.
set partition_latency $::env(CTS_PARTITION_LATENCY)
set balance_corner $::env(CTS_BALANCE_CORNER)
# SLVT delay buffers only. The chains are set at FF, and LVT ones stretch
# more at SS, which put the top's registers up to 20 ps after the
# partition's there and cost the tx_ready inputs their setup at SS.
set delay_masters {BUFx4_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}

proc tree_sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Register and SRAM clock pins below a net, through buffers and clock gates.
proc tree_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || ([$master isSequential] && ![string match $::env(CTS_CLOCK_GATE) [$master getName]])} {
        lappend sinks $iterm
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $sinks
}

# Arrivals are read from the timer's paths, which a slack query brings up to
# date, on at most about 200 of a tap's sinks. Parasitics are brought up to
# date once after each change to the tree and never in between, because
# insert_buffer stopped with EST-0104 after repeated estimates of an
# unchanged netlist.
proc tree_mean_arrival {iterms} {
  sta::worst_slack_cmd max
  set stride [expr {max(1, [llength $iterms] / 200)}]
  set total 0.0
  set count 0
  for {set index 0} {$index < [llength $iterms]} {incr index $stride} {
    set latency [flow_sink_latency [tree_sta_pin [lindex $iterms $index]]]
    set total [expr {$total + [lindex [dict get $latency $::balance_corner] 0]}]
    incr count
  }
  return [expr {$total / $count}]
}

proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc tree_remove_buffer {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

proc tree_insert_buffer {name inputs master} {
  set block [ord::get_db_block]
  set buffer [insert_buffer -buffer_cell $master -load_pins [lmap iterm $inputs {tree_sta_pin $iterm}] \
    -buffer_name ${name}_delay_ -net_name ${name}_delayed_]
  set buffer [$block findInst [get_full_name $buffer]]
  [[$buffer findITerm Y] getNet] setSigType CLOCK
  return $buffer
}

# Buffers go in front of the given input pins one at a time while the mean
# arrival at the sinks is short of the target. Where the next buffer would
# overshoot, the faster cells are tried in its place, and it comes out again
# when none lands closer than the arrival without it.
proc tree_delay {name inputs sinks target} {
  set arrival [tree_mean_arrival $sinks]
  set count 0
  while {$arrival < $target} {
    set buffer ""
    set best ""
    set best_error [expr {$target - $arrival}]
    foreach master $::delay_masters {
      if {$buffer eq ""} {
        tree_change {set buffer [tree_insert_buffer $name $inputs $master]}
      } else {
        tree_change {$buffer swapMaster [[ord::get_db] findMaster $master]}
      }
      set later [tree_mean_arrival $sinks]
      if {abs($later - $target) < $best_error} {
        set best $master
        set best_error [expr {abs($later - $target)}]
        set best_arrival $later
      }
      if {$later <= $target} break
    }
    if {$best eq ""} {
      tree_change {tree_remove_buffer $buffer}
      break
    }
    if {$best ne [[$buffer getMaster] getName]} {
      tree_change {$buffer swapMaster [[ord::get_db] findMaster $best]}
    }
    set inputs [list [$buffer findITerm A]]
    set arrival $best_arrival
    incr count
  }
  puts [format "%s: %s takes %d delay buffers, mean arrival %.1f ps against %.1f" $::tree_stage $name $count $arrival $target]
}

proc tree_partition_pins {} {
  return [lmap inst [flow_insts_of $::env(FLOOR_PARTITION)] {$inst findITerm clk}]
}

proc tree_target {} {
  return [expr {[tree_mean_arrival [tree_partition_pins]] + $::partition_latency}]
}

# The taps of each half of the trunk, as their output nets.
proc tree_half_taps {side} {
  set half [[ord::get_db_block] findNet clock_trunk_${side}_output]
  set taps {}
  set nets [list $half]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} continue
      if {[string match clock_top_*_delay_* [$inst getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match clock_top_* [$inst getName]]} {
        lappend taps [[$inst findITerm Y] getNet]
      }
    }
  }
  return $taps
}

# HALF CHAINS
# A chain brings the half's latest tap to the target.
proc tree_balance_halves {} {
  foreach side {west east} {
    set taps [tree_half_taps $side]
    set inputs {}
    foreach tap $taps {
      lappend inputs [[tree_driver $tap] findITerm A]
    }
    set sinks [concat {*}[lmap tap $taps {tree_sinks $tap}]]
    set latest [tcl::mathfunc::max {*}[lmap tap $taps {tree_mean_arrival [tree_sinks $tap]}]]
    tree_delay clock_top_$side $inputs $sinks [expr {[tree_target] - $latest + [tree_mean_arrival $sinks]}]
  }
}

# TAPS
# Each tap's own buffers bring it up to the target.
proc tree_balance_taps {} {
  foreach side {west east} {
    foreach tap [tree_half_taps $side] {
      set driver [tree_driver $tap]
      tree_delay [$driver getName] [list [$driver findITerm A]] [tree_sinks $tap] [tree_target]
    }
  }
}

# ARRIVALS
# Mean arrival of each tap's sinks and of the partition pins, at the corner
# where the top is balanced.
proc tree_report {} {
  set pins [tree_partition_pins]
  set arrivals [lmap pin $pins {tree_mean_arrival [list $pin]}]
  puts [format "%s: partition pins at %s ps at %s" $::tree_stage [join [lmap value $arrivals {format %.1f $value}] ", "] $::balance_corner]
  foreach side {west east} {
    foreach tap [tree_half_taps $side] {
      puts [format "%s: %s at %.1f ps against %.1f" $::tree_stage [$tap getName] [tree_mean_arrival [tree_sinks $tap]] [tree_target]]
    }
  }
}
