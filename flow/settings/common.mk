# KIT
export KIT_DIR := $(FLOW_HOME)/platforms/asap7
export KIT_SITE := asap7sc7p5t
export KIT_CORNERS := SS FF
export KIT_VTS := L SL
export KIT_TAP := TAPCELL_ASAP7_75t_L
export KIT_TIE_HIGH := TIEHIx1_ASAP7_75t_L H
export KIT_TIE_LOW := TIELOx1_ASAP7_75t_L L
export KIT_BUFFER := BUFx2_ASAP7_75t_L A Y

# The memory release withdrew the 1R1W 128x64, so it is dropped from the
# macro list that the flow reads from the kit.
export KIT_WITHDRAWN := fakeregfile_128x64

# The platform bars the fractional drives to ease congestion. DFFHQx4 has
# no scan twin, so flops must map to DFFHQN.
export KIT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*

# SYNTHESIS
export SYNTH_VTS := L
export SYNTH_PERIOD_PS := 1111

# SCAN
export SCAN_FLOP := DFFHQN
export SCAN_TWIN := SDFH
export SCAN_MAX_LENGTH := 1600
export SCAN_SYNC_FIRST := *first_stage*

# CLOCK TREE
# Clock wires are estimated on M5, where the tree is routed, in place of the
# platform's 51 ohm/um. SLVT buffers took the partition's insertion from 320
# to 280 ps at SS, for about 1,100 of its cells.
export CTS_WIRE_LAYER := M5
export CTS_ROOT_BUFFER := BUFx12_ASAP7_75t_SL
export CTS_BUFFERS := BUFx12_ASAP7_75t_SL
export CTS_CLOCK_GATE := ICGx*_ASAP7_75t_*
export CTS_TREE_VTS := L SL
export CTS_PORT_WINDOW := 45
# Sign-off holds clock pins to 60 ps of slew at TT. A leaf of eight flops
# spread over 16 by 28 um read 63 ps there, so leaves span at most 24 um.
export CTS_CLUSTER_DIAMETER := 24
export CTS_SETUP_MARGIN := 0
# Each SRAM clock pin has a gate of its own, fed from the net above the leaf
# of the nearest register. ICGx5 in SLVT drives one 25 fF pin in 46 ps at SS
# and 26 at FF, as the BUFx12 that drove both pins of a bank did, so the pins
# keep the arrival that their input hold was closed at.
export CTS_MACRO_GATE := ICGx5_ASAP7_75t_SL
export CTS_MACRO_TAP := parent

# Each chain starts on the earliest leaf at FF among its first few (see
# scan_early_heads). Among four, P13's partition kept a head 17.8 ps after
# the mean arrival and routed with +2.7 ps of hold on its scan input.
export CTS_SCAN_HEAD_LEAVES := 16

# PLACE
# A level may cap the wire between repeaters, in um. Every optional setting
# stands here, empty, so that a level's make never takes another level's
# value from the environment: built from the top's make, the partition took
# the top's 80 um and placed 23 more buffers.
export PLACE_MAX_WIRE_LENGTH :=

# REPAIR
# Setup repair may swap critical cells to SLVT. Hold buffers stay LVT, and
# their margin covers flat timing at the top, which read 4 to 6 ps worse
# inside a block than the block alone.
export REPAIR_SETUP_VTS := L SL
export REPAIR_HOLD_VTS := L
export REPAIR_HOLD_MARGIN := 10
export REPAIR_HOLD_BUFFER_PERCENT := 20
# Routed slews came out up to 4.4% above the global-route estimate, on a net
# of 84 loads that repair had left at 0.31 ns against Liberty's 0.32.
export REPAIR_SLEW_MARGIN := 10

# ROUTING
# The kit has no antenna rules and no diode cell.
export ROUTE_ITERATIONS := 64
export GRT_ITERATIONS := 50
export GRT_SETUP_MARGIN := 0
export GRT_SETUP_ROUNDS := 2
export GRT_DIODE :=

# ROUTED ECO
# Where the routed level misses setup, the final stage swaps cells of the
# failing paths to their SLVT twins (flow/eco.tcl) until setup has this much
# in hand, and the drivers of pins over the slew limit too. A cell with less
# hold slack than this at its outputs keeps its Vt.
export FINAL_ECO_SETUP_MARGIN := 10
# A level that sets FINAL_ECO_HOLD_MARGIN also slows its paths under that
# hold slack at FF by Vt swaps (flow/eco.tcl).
export FINAL_ECO_HOLD_MARGIN :=

# FILL AND LAYOUT
# The kit ships no layout of its SRAMs, which stay empty cells in the GDS.
# The filler placer fills each gap with the implant of its neighbours, so
# every flavour in use needs its own fillers.
export FINAL_FILL_CELLS := FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
export GDS_ALLOW_EMPTY := fake.*

# ABSTRACT
export ABSTRACT_CORNERS := SS TT FF

# HAND-OFF
# Sign-off extracts at each of its corners, all with the kit's one set of
# rules, and the hand-off carries every one of them.
export HANDOFF_CORNERS := SS TT FF
export HANDOFF_MODES := func shift
