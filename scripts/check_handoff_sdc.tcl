source [file join [file dirname [info script]] check_common.tcl]

proc cannot_run {message} {
  puts "FAIL the check can't run: $message"
  exit 2
}

set ::env(BUILD_DIR) [setting CHECK_BUILD]
set ::env(LEVEL) [setting CHECK_LEVEL]
need_file $::env(BUILD_DIR)/final.odb
if {[catch {source flow/common.tcl; source flow/clock.tcl; source flow/gate_libs.tcl} message]} {
  cannot_run "the flow's procedures: $message"
}

set mode [setting CHECK_MODE]
set side [setting CHECK_SIDE]
set sdc [need_file [setting CHECK_SDC]]
set handoff [setting CHECK_HANDOFF]
set figures_path [setting CHECK_FIGURES]
set liberty [setting CHECK_LIBERTY]
set corner [setting CHECK_CORNER]
if {$corner ni $::env(KIT_CORNERS)} {
  cannot_run "$corner is not one of the flow's corners $::env(KIT_CORNERS)"
}
set spef [need_file $handoff/${level}_$corner.spef]
foreach hardened $::env(SYNTH_BLACKBOXES) {
  need_file build/$hardened/${hardened}_$corner.lib
}

# LOADING
# One corner, as flow/handoff_sdc.tcl wrote the corner's hand-off SDC and as
# sign-off times it, with the parasitics read again after the SDC for its
# output loads. Recovery, removal and gating checks count, as in sign-off.
# The kit's clock gates are read as sign-off reads them (flow/gate_libs.tcl),
# and a gate that lacks the expected condition stops the session.
if {[catch {
  flow_read_db final.odb
  define_corners $corner
  # Output pins of a few kit cells carry timing groups of their own.
  suppress_message STA 1212
  suppress_message STA 1140
  foreach lib [gate_libs [kit_cell_libs $corner $::env(KIT_VTS)] $liberty] {
    read_liberty $lib
  }
  foreach macro [kit_macros] {
    read_liberty [kit_macro_lib $macro]
  }
  foreach hardened $::env(SYNTH_BLACKBOXES) {
    read_liberty build/$hardened/${hardened}_$corner.lib
  }
  read_spef $spef
  flow_read_sdc_with_tree $sdc
  read_spef $spef
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
} message]} {
  cannot_run "$level $mode at $corner, $side SDC: $message"
}

# FIGURES
# Worst slack, TNS and failing endpoints for setup and hold, the worst slack
# of each clock's endpoints, and each port's worst setup and hold slack. One
# changed port delay seldom moves the worst slack, but always moves its port.
proc check_ps {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return none
  }
  return [format %.4f $value]
}

proc check_failing {path_delay} {
  set count 0
  foreach path_end [find_timing_paths -path_delay $path_delay -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    if {[get_property $path_end slack] < 0} {
      incr count
    }
  }
  return $count
}

proc check_clock_worst {clock path_delay} {
  set path_ends [find_timing_paths -to [get_clocks $clock] -path_delay $path_delay]
  if {![llength $path_ends]} {
    return none
  }
  return [check_ps [get_property [lindex $path_ends 0] slack]]
}

if {[catch {
  set figures {}
  set scene [sta::find_scene $corner]
  foreach {check path_delay} {setup max hold min} {
    dict set figures "$check worst $corner" [check_ps [sta::time_sta_ui [sta::worst_slack_scene $scene $path_delay]]]
    dict set figures "$check tns $corner" [check_ps [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $path_delay]]]
    dict set figures "$check failing $corner" [check_failing $path_delay]
    foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
      dict set figures "$check clock $clock $corner" [check_clock_worst $clock $path_delay]
    }
  }
  set entries [lsort -dictionary -index 0 [lmap object [concat [all_inputs] [all_outputs]] {list [get_full_name $object] $object}]]
  foreach entry $entries {
    lassign $entry name object
    dict set figures "setup port $name $corner" [check_ps [get_property $object slack_max]]
    dict set figures "hold port $name $corner" [check_ps [get_property $object slack_min]]
  }
} message]} {
  cannot_run "$level $mode at $corner, $side SDC: timing: $message"
}

set file [open $figures_path w]
dict for {name value} $figures {
  puts $file "$name = $value"
}
close $file

# REPORT
proc check_signed {figures name} {
  if {![dict exists $figures $name]} {
    return absent
  }
  set value [dict get $figures $name]
  if {$value eq "none"} {
    return none
  }
  return [format %+.2f $value]
}

proc check_count {count noun} {
  return "$count $noun[expr {$count == 1 ? "" : "s"}]"
}

puts [format "%s %s %s SDC at %s: setup %s ps (TNS %s ps, %s), hold %s ps (TNS %s ps, %s)" \
  $level $mode $side $corner \
  [check_signed $figures "setup worst $corner"] [check_signed $figures "setup tns $corner"] \
  [check_count [dict get $figures "setup failing $corner"] "failing endpoint"] \
  [check_signed $figures "hold worst $corner"] [check_signed $figures "hold tns $corner"] \
  [check_count [dict get $figures "hold failing $corner"] "failing endpoint"]]

# COMPARISON
# The hand-off's session holds its figures against the committed SDC's,
# within 0.01 ps.
if {![info exists ::env(CHECK_AGAINST)] || $::env(CHECK_AGAINST) eq ""} {
  exit 0
}
set against {}
set file [open [need_file $::env(CHECK_AGAINST)]]
foreach line [split [read $file] \n] {
  if {$line eq ""} continue
  if {![regexp {^(.+) = (\S+)$} $line -> name value] || !([string is double -strict $value] || $value eq "none")} {
    close $file
    cannot_run "$::env(CHECK_AGAINST): unparsed line '$line'"
  }
  dict set against $name $value
}
close $file
if {![dict size $against]} {
  cannot_run "$::env(CHECK_AGAINST) holds no figure"
}

set differences {}
foreach name [lsort -unique [concat [dict keys $figures] [dict keys $against]]] {
  set ours [expr {[dict exists $figures $name] ? [dict get $figures $name] : "absent"}]
  set theirs [expr {[dict exists $against $name] ? [dict get $against $name] : "absent"}]
  if {$ours eq $theirs} continue
  if {[string is double -strict $ours] && [string is double -strict $theirs] && abs($ours - $theirs) <= 0.01} continue
  lappend differences "$name: $theirs committed, $ours hand-off"
}

set ports [llength [lsearch -all [dict keys $figures] "setup port *"]]
set clocks [llength [lsearch -all [dict keys $figures] "setup clock *"]]
set summary [format "%s %s at %s: setup %s and %s ps, hold %s and %s ps" $level $mode $corner \
  [check_signed $against "setup worst $corner"] [check_signed $figures "setup worst $corner"] \
  [check_signed $against "hold worst $corner"] [check_signed $figures "hold worst $corner"]]
if {![llength $differences]} {
  puts "PASS $summary, every figure of [check_count $clocks clock] and [check_count $ports port] within 0.01 ps"
  exit 0
}
foreach difference [lrange $differences 0 19] {
  puts "  $difference"
}
puts "FAIL $summary, [llength $differences] of [dict size $against] figures differ by more than 0.01 ps"
exit 1
