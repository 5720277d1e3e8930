source flow/common.tcl

# NETLIST
read_lef -tech $::env(KIT_DIR)/lef/asap7_tech_1x_201209.lef
foreach lef [flow_lefs] {
  read_lef -library $lef
}
flow_read_libs SS
read_verilog $build/1_synth.v
link_design $level
set block [ord::get_db_block]
set db [ord::get_db]
flow_report_cells synthesis

# FLOP SWAP
# Each DFFHQNxN takes the scan flop SDFHxN of its flavour, with the same
# inverted output. Scan inputs stay open until placement stitches the chains.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [flow_insts_of $::env(SCAN_FLOP)x*] {
  set name [$inst getName]
  set old [[$inst getMaster] getName]
  set new [$db findMaster [string map [list $::env(SCAN_FLOP) $::env(SCAN_TWIN)] $old]]
  if {$new eq "NULL"} {
    error "no scan twin for $old"
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block $new $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped"

# Any other register would stay off the chains.
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  if {[string match ICG* [$master getName]] || [string match $::env(SCAN_TWIN)x* [$master getName]]} continue
  lappend plain "[$inst getName] ([$master getName])"
}
if {[llength $plain]} {
  error "registers without a scan twin: [lrange $plain 0 9]"
}

# SCAN OUTPUTS
# The RTL ties the top's own scan outputs and the partition's low, and
# synthesis buffers the tie to each port. The tie and its buffers go now,
# and placement joins each port to its chain's last flop.
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc scan_tied_path {net} {
  set path {}
  while {[set inst [scan_driver $net]] ne ""} {
    lappend path $inst
    set master [[$inst getMaster] getName]
    if {$master eq [lindex $::env(KIT_TIE_LOW) 0]} {
      return $path
    }
    if {![string match BUF* $master]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set path [scan_tied_path $net]
  if {![llength $path]} continue
  $bterm disconnect
  foreach inst $path {
    set output [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
    if {[llength [$output getBTerms]] || [llength [$output getITerms]] > 1} break
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
}

# SPARE FLOPS
# The spare groups' scan flops, which the chains and the tree take like any
# other register (flow/spares.tcl).
source flow/spares.tcl
spare_create_flops

flow_report_cells scan
write_verilog $build/1_scan.v
flow_write_db 1_scan.odb
