source flow/etm_top/cts_balance.tcl
set tree_stage cts

proc tree_change {body} {
  uplevel 1 $body
  estimate_parasitics -placement
}

tree_balance_halves

# SRAMS
# Each SRAM's clock gate hangs on the leaf of the register that stood nearest
# to it, where it would stand a buffer's delay late. It moves up to the leaf
# buffer's input, so that its pin lands level with that leaf's registers.
foreach inst [flow_macros] {
  if {[string match $::env(FLOOR_PARTITION) [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![sta::is_clock [tree_sta_pin $iterm]]} continue
    set gate_clock [[tree_driver $net] findITerm CLK]
    set leaf_driver [tree_driver [$gate_clock getNet]]
    if {$leaf_driver eq ""} {
      error "[$inst getName] hangs on a clock net without a driver"
    }
    set parent [[$leaf_driver findITerm A] getNet]
    $gate_clock disconnect
    $gate_clock connect $parent
    estimate_parasitics -placement
    puts "cts: [$inst getName]/[[$iterm getMTerm] getName] gated from [$parent getName]"
  }
}

tree_balance_taps
tree_report

# The port budgets count from the mean arrival, which the delays have moved.
detailed_placement
estimate_parasitics -placement
flow_read_sdc_with_tree
estimate_parasitics -placement
