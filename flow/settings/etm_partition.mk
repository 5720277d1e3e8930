# SYNTHESIS
export SYNTH_BLACKBOXES :=

# SCAN
# Chains as clock:bit of scan_in and scan_out.
export SCAN_CHAINS := clk:0 clk:1 clk:2 clk:3
export SCAN_EDGE := north

# FLOORPLAN
# Cell area grows 7% from the scan netlist to global routing, against the 16%
# that the plan assumed, since the chains are reordered along the clock tree.
export FLOOR_UTILIZATION := 0.54
export FLOOR_GROWTH := 1.07
export FLOOR_ASPECT := 0.885
export FLOOR_MARGIN := 1.08
export FLOOR_BANK := fakeregfile_64x64
export FLOOR_CHANNEL := 20
export FLOOR_HALO := 2
export FLOOR_ROW_MIN := 14
export FLOOR_TAP_DISTANCE := 25
export FLOOR_PIN_LAYER := M5

# POWER GRID
export PDN_PITCH := 5.4

# PLACE
export PLACE_LAYERS := M2-M6
export PLACE_CLOCK_LAYERS := M4-M6
export PLACE_VTS := L
export PLACE_TREE_NETS := scan_en
export PLACE_TREE_LEAF := 24
export PLACE_TREE_BUFFER := BUFx4_ASAP7_75t_L
export PLACE_DENSITY := 0.62

# CLOCK TREE
# The banks' clock pins join the register tree after it is built.
export CTS_MACRO_SINKS := fakeregfile_64x64
export CTS_CONTROL_PORTS := clk rst_n scan_en test_mode scan_in* scan_out*

# ROUTING
# Signals route M2 to M6, since M1 carries the cells' pins and rails. M6 also
# holds the supply pins, where the top's mesh lands. With a flat 0.25 the
# global router put 30% of the wire on M2, where 7,200 of the 11,000 markers
# after the first pass of detailed routing stood, while M4 to M6 were 7 to
# 17% used. M2 and M3 hold back more capacity for pin access.
export ROUTE_LAYERS := M2-M6
export ROUTE_CLOCK_LAYERS := M4-M6
export GRT_ADJUSTMENTS := M2 0.5 M3 0.4 M4-M6 0.15

# Run P8 met setup at global route by 0.6 ps and missed it by 3.8 ps on the
# routed wires, so global route repairs with 10 ps in hand. Its routed
# slews rose up to 14% over the global-route estimate at FF, on a net of 84
# loads (0.3297 ns against Liberty's 0.32), so slew is repaired with 20%.
export GRT_SETUP_MARGIN := 10
export REPAIR_SLEW_MARGIN := 20

# A metal-only fix can add no hold buffer, so sign-off must keep 5 ps of
# hold at FF, and flat timing reads 4 to 6 ps worse inside the partition
# than alone. Routing cost P6 5.3 ps of hold against global route, so hold
# is repaired with 15 ps in hand.
export REPAIR_HOLD_MARGIN := 15

# ABSTRACT
# Views come from the routed and extracted partition. A view from an earlier
# stage gives the top a clock latency that the routed partition does not
# have, and hold at the top is then judged against the wrong arrival.
export ABSTRACT_SOURCE := final
