source [file join [file dirname [info script]] check_common.tcl]

# OpenSTA's messages go to a string for the caller to judge, and an error
# stops the check.
proc quiet {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    puts $text
    puts "FAIL the check can't run: $message"
    exit 2
  }
  return $text
}

# LIBRARIES
# The flavours and SRAMs that the netlists use, with one scene for each
# corner. The SRAMs have one typical view, which every scene shares. The
# kit's clock gates are read as sign-off reads them (flow/gate_libs.tcl),
# or shift would leave every register behind a gate unclocked.
proc flat_libraries {netlists corners} {
  set ::env(KIT_WITHDRAWN) [setting KIT_WITHDRAWN]
  set ::env(KIT_DIR) [setting KIT_DIR]
  source flow/kit.tcl
  source flow/gate_libs.tcl
  set text ""
  foreach path $netlists {
    set file [open $path]
    append text [read $file]
    close $file
  }
  set flavours {}
  foreach vt {L R SL} {
    if {[regexp "_ASAP7_75t_$vt\[ \t\]" $text]} {
      lappend flavours $vt
    }
  }
  set macros {}
  foreach macro [kit_macros] {
    if {[regexp "(^|\n)\[ \t\]*$macro\[ \t\]" $text]} {
      lappend macros $macro
    }
  }
  puts "flavours $flavours, macros $macros"
  foreach corner $corners {
    set ::libs($corner) {}
    if {[catch {gate_libs [kit_cell_libs $corner $flavours] [setting FLAT_WORK]/liberty} libs]} {
      puts "FAIL the check can't run: $libs"
      exit 2
    }
    foreach lib $libs {
      quiet {read_liberty $lib}
      lappend ::libs($corner) $lib
    }
  }
  foreach macro $macros {
    set lib [kit_macro_lib $macro]
    quiet {read_liberty $lib}
    foreach corner $corners {
      lappend ::libs($corner) $lib
    }
  }
  return $macros
}

# NETLISTS AND PARASITICS
# The top's SPEF goes first: a boundary net is then joined to its piece
# inside the partition, which OpenSTA misses when the partitions come first.
proc flat_load {top netlists spefs corners} {
  foreach netlist [lreverse $netlists] {
    read_verilog $netlist
  }
  quiet {link_design -no_black_boxes $top}
  set partitions {}
  if {$top eq "etm_top"} {
    set partitions [lsort [lmap cell [get_cells -filter "ref_name == etm_partition"] {get_full_name $cell}]]
    if {[llength $partitions] != 4} {
      puts "FAIL the check can't run: [llength $partitions] etm_partition instances in etm_top"
      exit 2
    }
  }
  set warnings [quiet {read_spef -name flat [lindex $spefs 0]}]
  foreach partition $partitions {
    append warnings [quiet {read_spef -name flat -path $partition [lindex $spefs 1]}]
  }
  set warnings [regexp -all -inline {Warning[^\n]*} $warnings]
  if {[llength $warnings]} {
    puts "read_spef: [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
  foreach corner $corners {
    quiet {define_scene $corner -mode default -liberty $::libs($corner) -spef flat}
  }
  return $partitions
}

# A driver without a net or whose net has no load gets no parasitics and
# times nothing, so it is only counted. Any other driver must be fully annotated.
proc flat_annotation {report} {
  set annotation [quiet {report_parasitic_annotation -name flat -report_unannotated}]
  set file [open $report w]
  puts $file $annotation
  close $file
  set unannotated 0
  set partial 0
  set dangling 0
  set first ""
  set section ""
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
      set section [expr {$partly ne "" ? "partial" : "none"}]
      continue
    }
    if {![regexp {^ (\S+)$} $line -> name]} continue
    if {$section eq "none"} {
      set pin [get_pins -quiet $name]
      set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
      if {$net eq "NULL"} {
        set net ""
      }
      set pins [expr {[llength $net] ? [get_pins -quiet -of_objects $net] : ""}]
      set ports [expr {[llength $net] ? [get_ports -quiet -of_objects $net] : ""}]
      if {([llength $pin] && ![llength $net]) || ([llength $net] && [llength $pins] + [llength $ports] == 1)} {
        incr dangling
        continue
      }
      incr unannotated
    } else {
      incr partial
    }
    if {$first eq ""} {
      set first $name
    }
  }
  if {$dangling} {
    puts "note parasitics: $dangling drivers without a load left out"
  }
  if {$unannotated || $partial} {
    puts "FAIL parasitics: $unannotated drivers unannotated, $partial partially annotated, first $first (see $report)"
    return 0
  }
  puts "PASS parasitics: every loaded net annotated"
  return 1
}

if {[info exists ::flat_procs_only]} {
  return
}

# TIMING
set mode [setting FLAT_MODE]
set estimate [setting FLAT_ESTIMATE]
set work [setting FLAT_WORK]
# One corner a session, as sign-off times them: with both loaded, the fast
# corner took the slow pin capacitances and the port budgets one reference
# register for both.
set corners [list [setting FLAT_CORNER]]
set netlists [list [need_file [setting FLAT_TOP_NETLIST]] [need_file [setting FLAT_PARTITION_NETLIST]]]
set spefs [list [need_file [setting FLAT_TOP_SPEF]] [need_file [setting FLAT_PARTITION_SPEF]]]
set sdc [need_file constraints/etm_top.$mode.sdc]

puts "flat timing, mode $mode at $corners"
flat_libraries $netlists $corners
flat_load etm_top $netlists $spefs $corners

# Before the tree exists the clocks stay ideal. A built tree is timed with
# propagated clocks, and the SDC's port budgets then count from the mean arrival.
if {!$estimate} {
  set ::clock_tree_built 1
}
quiet {read_sdc $sdc}
if {!$estimate} {
  set_propagated_clock [all_clocks]
}

set hold_reserve [expr {[info exists ::env(FLAT_HOLD_PS)] ? $::env(FLAT_HOLD_PS) : 0.0}]
set failed 0

# CLOCKED REGISTERS
# A register whose clock pin sees no rising edge is left untimed, and the
# worst slacks below would pass without it.
if {!$estimate} {
  set registers 0
  set unclocked {}
  foreach pin [all_registers -clock_pins] {
    incr registers
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      lappend unclocked [get_full_name $pin]
    }
  }
  if {[llength $unclocked]} {
    puts "FAIL $mode: [llength $unclocked] of $registers registers get no rising clock edge, first [lindex $unclocked 0]"
    incr failed
  } else {
    puts "PASS $mode: every one of $registers registers gets a rising clock edge"
  }
}
if {$estimate} {
  puts "ESTIMATE: placement parasitics and ideal clocks, not extracted SPEF"
}
if {![flat_annotation $work/$mode.$corners.annotation.rpt]} {
  incr failed
}
foreach corner $corners {
  foreach {check side} {setup max hold min} {
    set slack [sta::worst_slack -$side -scene $corner]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      puts "FAIL $mode $corner $check: no constrained path"
      incr failed
      continue
    }
    # The hold reserve for metal-only fixes is asked of the fast corner only.
    set least 0.0
    if {$check eq "hold" && $corner eq "FF"} {
      set least $hold_reserve
    }
    if {$slack < $least} {
      incr failed
    }
    puts [format "%s %s %s %s: worst slack %.1f ps%s" [expr {$slack < $least ? "FAIL" : "PASS"}] $mode $corner $check $slack \
      [expr {$least > 0 ? [format " (at least %+.1f)" $least] : ""}]]
    report_checks -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack -format full_clock_expanded > $work/$mode.$corner.$check.rpt
  }
}
exit [expr {$failed ? 1 : 0}]
