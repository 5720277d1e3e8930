# CLOCK DOMAINS
# The clock port that reaches a register, traced back through clock gates,
# buffers and inverters.
proc scan_clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    if {[$inst findITerm CLK] ne "NULL"} {
      set iterm [$inst findITerm CLK]
    } elseif {[llength $inputs] == 1} {
      set iterm [lindex $inputs 0]
    } else {
      return ""
    }
  }
  return ""
}

# A synchronizer's first stage samples an asynchronous signal. A chain that
# ended on it would carry that value straight to a scan output, which the
# crossing check refuses. Registers fed straight from a port count too.
proc scan_is_first_stage {inst} {
  if {[string match $::env(SCAN_SYNC_FIRST) [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}

# ORDER
# Each chain takes a stripe of the block that runs away from the scan pins'
# edge. It goes out along one half of its stripe and comes back along the
# other, snaking through bands of rows, so both its ends lie at the edge.
proc scan_coordinates {inst edge} {
  lassign [$inst getLocation] x y
  switch $edge {
    north { return [list $x [expr {-$y}]] }
    west { return [list [expr {-$y}] $x] }
  }
  error "scan pins on the $edge edge are not supported"
}

proc scan_snake {keyed back} {
  set band [flow_dbu 5.4]
  set ordered {}
  foreach entry $keyed {
    lassign $entry across depth inst
    set row [expr {$depth / $band}]
    lappend ordered [list [expr {$back ? -$row : $row}] [expr {$row % 2 ? -$across : $across}] $inst]
  }
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -integer -index 0 $ordered]
  return [lmap entry $ordered {lindex $entry 2}]
}

proc scan_order {stripe edge} {
  set keyed {}
  foreach inst $stripe {
    lappend keyed [list {*}[scan_coordinates $inst $edge] $inst]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  return [concat [scan_snake [lrange $keyed 0 [expr {$half - 1}]] 0] [scan_snake [lrange $keyed $half end] 1]]
}

proc scan_output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Each scan port gets a buffer of its own next to its pin. The scan stage
# has taken the RTL's ties off the scan outputs.
proc scan_connect_output {name net} {
  if {[[[ord::get_db_block] findBTerm $name] getNet] ne "NULL"} {
    error "$name is still driven"
  }
  flow_port_buffer $name [[ord::get_db] findMaster [lindex $::env(KIT_BUFFER) 0]] $net
}

# STITCH
proc scan_stitch {} {
  set chains {}
  foreach spec $::env(SCAN_CHAINS) {
    lassign [split $spec :] clock bit
    dict lappend chains $clock $bit
  }

  set domains {}
  foreach inst [flow_insts_of $::env(SCAN_TWIN)x*] {
    set clock [scan_clock_port [$inst findITerm CLK]]
    if {![dict exists $chains $clock]} {
      error "[$inst getName] is clocked from '$clock', which has no scan chain"
    }
    dict lappend domains $clock $inst
  }

  set edge $::env(SCAN_EDGE)
  dict for {clock bits} $chains {
    set flops [expr {[dict exists $domains $clock] ? [dict get $domains $clock] : {}}]
    set count [llength $bits]
    set length [expr {int(ceil([llength $flops] / double($count)))}]
    if {$length > $::env(SCAN_MAX_LENGTH)} {
      error "$clock chains of $length flops exceed $::env(SCAN_MAX_LENGTH)"
    }

    # Stripes are dealt out in the order of the scan pins along the edge.
    set keyed [lmap inst $flops {list [lindex [scan_coordinates $inst $edge] 0] $inst}]
    set across [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
    set index 0
    foreach bit $bits {
      set chain [scan_order [lrange $across [expr {$index * $length}] [expr {($index + 1) * $length - 1}]] $edge]
      incr index
      if {![llength $chain]} {
        error "scan chain $bit of $clock is empty"
      }
      set chain [scan_last_not_first_stage $chain]
      if {[scan_is_first_stage [lindex $chain end]]} {
        error "scan chain $bit of $clock ends on a synchronizer"
      }

      set previous [flow_port_buffer "scan_in\[$bit\]" [[ord::get_db] findMaster [lindex $::env(KIT_BUFFER) 0]]]
      foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set previous [scan_output_net $inst]
      }
      scan_connect_output "scan_out\[$bit\]" $previous
      puts "scan chain $bit ($clock): [llength $chain] flops"
    }
  }
}

# The chain turns, its last flop moving to the front, until it ends on a
# flop that is no first stage. Synchronizer stages often stand side by side,
# so one turn is not always enough.
proc scan_last_not_first_stage {chain} {
  for {set turn 0} {$turn < [llength $chain]} {incr turn} {
    if {![scan_is_first_stage [lindex $chain end]]} break
    set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
  }
  return $chain
}

# REORDER AFTER THE TREE
# The chains are stitched by location before the tree exists, so most
# neighbours in a chain hang on different leaves of the tree, and the skew
# between leaves took a hold buffer on a third of the hops. Once the tree is
# built, each chain takes the flops of one leaf in a row: those behind one
# clock gate, or on one leaf net of the free tree. Leaves keep the order in
# which the chain first reached them, and flops within a leaf their own, so
# the chain stays local.
proc scan_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  set leaf [$net getName]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [scan_driver_of $net]
    if {$driver eq ""} break
    if {[string match $::env(CTS_CLOCK_GATE) [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set inputs [lmap pin [$driver getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    if {[llength $inputs] != 1} break
    set net [[lindex $inputs 0] getNet]
  }
  return $leaf
}

proc scan_driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The scan inputs, or the scan output's buffer, that a net reaches through
# repeaters, and those repeaters, as {stops repeaters}.
proc scan_stops {net output_buffer} {
  set stops {}
  set repeaters {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {$inst eq $output_buffer || [[$iterm getMTerm] getName] eq "SI"} {
        lappend stops $inst
        continue
      }
      set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
      set outputs [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] && [$pin getNet] ne "NULL" ? $pin : [continue]}}]
      if {[llength $inputs] == 1 && [llength $outputs] == 1 && [$inst findITerm CLK] eq "NULL"} {
        lappend repeaters $inst
        lappend nets [[lindex $outputs 0] getNet]
      }
    }
  }
  return [list $stops $repeaters]
}

# The chain as stitched, from the scan input's buffer to the scan output's,
# as {head_net output_buffer flops repeaters}.
proc scan_walk {bit} {
  set block [ord::get_db_block]
  set head [[[$block findInst "scan_in_${bit}_port"] findITerm Y] getNet]
  set output_buffer [$block findInst "scan_out_${bit}_port"]
  set chain {}
  set passed {}
  set net $head
  while 1 {
    lassign [scan_stops $net $output_buffer] stops repeaters
    lappend passed {*}$repeaters
    if {$stops eq [list $output_buffer]} break
    if {[llength $stops] != 1} {
      error "scan chain $bit: [$net getName] reaches [llength $stops] scan inputs after [llength $chain] flops"
    }
    set inst [lindex $stops 0]
    lappend chain $inst
    set net [scan_output_net $inst]
  }
  return [list $head $output_buffer $chain $passed]
}

# Each scan input joins its new predecessor's output directly.
proc scan_connect {head order} {
  set previous $head
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [scan_output_net $inst]
  }
  return $previous
}

proc scan_reorder {} {
  foreach spec $::env(SCAN_CHAINS) {
    lassign [split $spec :] clock bit
    lassign [scan_walk $bit] head output_buffer chain passed

    set leaves {}
    foreach inst $chain {
      dict lappend leaves [scan_leaf $inst] $inst
    }
    set order [scan_last_not_first_stage [concat {*}[dict values $leaves]]]
    if {[scan_is_first_stage [lindex $order end]]} {
      error "scan chain $bit of $clock ends on a synchronizer"
    }

    # Repeaters that carried only the old chain go.
    set previous [scan_connect $head $order]
    set input [lindex [lmap pin [$output_buffer getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0]
    $input disconnect
    $input connect $previous
    set removed 0
    foreach inst $passed {
      set output [lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
      set net [$output getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }

    set hops 0
    foreach before [lrange $order 0 end-1] after [lrange $order 1 end] {
      if {[scan_leaf $before] ne [scan_leaf $after]} {
        incr hops
      }
    }
    puts "scan chain $bit ($clock): [llength $order] flops on [dict size $leaves] leaves, $hops hops between leaves, $removed repeaters removed"
  }
}

# CHAIN HEADS
# A scan input may arrive as late as the top's west wire allows in func
# mode, and as early as the mean arrival, so the first flop of a chain has
# a window of about 20 ps between setup and hold. On a late leaf it missed
# hold unless its input was padded past setup (P12: hold +3.8 ps with setup
# +13.7 ps at global route). Once the tree is timed, each chain starts on
# the leaf that is earliest at the fast corner among its first few.
proc scan_early_heads {leaves} {
  set fast [lindex $::env(KIT_CORNERS) end]
  foreach spec $::env(SCAN_CHAINS) {
    lassign [split $spec :] clock bit
    lassign [scan_walk $bit] head output_buffer chain passed
    set runs {}
    foreach inst $chain {
      set leaf [scan_leaf $inst]
      if {[llength $runs] && [lindex $runs end 0] eq $leaf} {
        lset runs end 1 [concat [lindex $runs end 1] [list $inst]]
      } else {
        lappend runs [list $leaf [list $inst]]
      }
    }
    set best 0
    set best_latency ""
    for {set index 0} {$index < min($leaves, [llength $runs] - 1)} {incr index} {
      set first [lindex $runs $index 1 0]
      set latencies [flow_sink_latency [get_pins [$first getName]/CLK]]
      if {![dict exists $latencies $fast]} continue
      set latency [lindex [dict get $latencies $fast] 0]
      if {$best_latency eq "" || $latency < $best_latency} {
        set best $index
        set best_latency $latency
      }
    }
    if {$best == 0} {
      puts "scan chain $bit ($clock): starts on its earliest leaf"
      continue
    }
    set order [concat [lindex $runs $best 1] {*}[lmap run [lreplace $runs $best $best] {lindex $run 1}]]
    set last [scan_connect $head $order]
    if {$last ne [scan_output_net [lindex $chain end]]} {
      error "scan chain $bit: its last flop moved"
    }
    puts [format "scan chain %s (%s): starts on leaf %d of its first %d, %.1f ps at %s" $bit $clock $best $leaves $best_latency $fast]
  }
}
