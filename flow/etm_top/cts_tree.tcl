source flow/etm_top/cts_balance.tcl
set tree_stage cts

proc tree_change {body} {
  uplevel 1 $body
  estimate_parasitics -placement
}

tree_balance_halves

# SRAMS
# The stage hangs each SRAM on the leaf of the register that stood nearest to
# it, where the SRAM's pin and wire would make the whole leaf late. Each SRAM
# gets a buffer of its own instead, fed from the leaf buffer's input, so that
# it lands level with that leaf's registers.
foreach inst [flow_macros] {
  if {[string match $::env(FLOOR_PARTITION) [[$inst getMaster] getName]]} continue
  set leaves [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [sta::is_clock [tree_sta_pin $iterm]]} {
      dict lappend leaves $net $iterm
    }
  }
  dict for {leaf pins} $leaves {
    set driver [tree_driver $leaf]
    if {$driver eq ""} {
      error "[$inst getName] hangs on a clock net without a driver"
    }
    set buffer [insert_buffer -buffer_cell [[$driver getMaster] getName] -load_pins [lmap iterm $pins {tree_sta_pin $iterm}] \
      -buffer_name clock_sram_ -net_name clock_sram_output_]
    set buffer [$block findInst [get_full_name $buffer]]
    [[$buffer findITerm Y] getNet] setSigType CLOCK
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    estimate_parasitics -placement
    puts "cts: [$inst getName] on a clock buffer of its own"
  }
}

tree_balance_taps
tree_report

# The port budgets count from the mean arrival, which the delays have moved.
detailed_placement
estimate_parasitics -placement
flow_read_sdc_with_tree
estimate_parasitics -placement
