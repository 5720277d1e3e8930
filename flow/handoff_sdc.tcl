source flow/common.tcl
source flow/clock.tcl
source flow/gate_libs.tcl
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
flow_read_db final.odb

# LIBRARIES
# One corner a session, as sign-off times it, so that each port delay names
# the register nearest the mean arrival at that corner.
define_corners $corner
# Output pins of a few kit cells carry timing groups of their own.
suppress_message STA 1212
suppress_message STA 1140
# The kit's clock gates are read as sign-off reads them (flow/gate_libs.tcl),
# and a gate that lacks the expected condition stops the session.
foreach lib [gate_libs [kit_cell_libs $corner $::env(KIT_VTS)] $build/liberty/handoff] {
  read_liberty $lib
}
foreach macro [kit_macros] {
  read_liberty [kit_macro_lib $macro]
}
foreach hardened $::env(SYNTH_BLACKBOXES) {
  read_liberty build/$hardened/${hardened}_$corner.lib
}

# PARASITICS
# Sign-off's own, read again after the SDC for its output loads.
set spef $::env(SIGNOFF_RUN)/parasitics/$corner.spef
read_spef $spef
flow_read_sdc_with_tree constraints/$level.$mode.sdc
read_spef $spef

# CONSTRAINTS
# The mode's SDC as OpenSTA holds it, with the budgets and the reference
# register of each port delay written out.
write_sdc -no_timestamp $::env(HANDOFF)/$level/$level.$mode.$corner.sdc
