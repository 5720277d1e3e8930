source flow/common.tcl
source flow/clock.tcl
set mode $::env(HANDOFF_MODE)
set block [flow_read_db final.odb]
flow_read_libs

# PARASITICS
# Sign-off's own, read again after the SDC for its output loads.
proc handoff_parasitics {} {
  foreach corner $::env(KIT_CORNERS) {
    read_spef -corner $corner $::env(SIGNOFF_RUN)/parasitics/$corner.spef
  }
}
handoff_parasitics
flow_read_sdc_with_tree constraints/$level.$mode.sdc
handoff_parasitics

# CONSTRAINTS
# The mode's SDC as OpenSTA holds it, with the budgets and the reference
# register of each port delay written out. With the slow and the fast corner
# loaded, that register is the one nearest the mean arrival at both.
write_sdc -no_timestamp $::env(HANDOFF)/$level/$level.$mode.sdc
