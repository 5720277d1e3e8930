# SYNTHESIS
export SYNTH_BLACKBOXES := etm_partition

# SCAN
# Chains as clock:bit of scan_in and scan_out. Bits 0 to 15 are the partitions' own.
export SCAN_CHAINS := clk:16 clk:17 clk:18 clk:19 tod_clk:20
export SCAN_EDGE := west

# FLOORPLAN
export FLOOR_PARTITION := etm_partition
export FLOOR_CHANNEL := 10
export FLOOR_SIDE := 6

# The strip is 62 um high, so the band between the partitions' north pins
# and the SRAMs' halo is 18 um against 11 um at 55, and each steering fence
# is 22% full against 38%. The die stays at 3.0:1.
export FLOOR_STRIP := 62

export FLOOR_MARGIN := 1.08

# Each tx_ port has a buffer of the top's own in a strip below the partitions.
# The partition's budget leaves 50 ps for an output buffer into the 10 fF
# port load, which a BUFx2 takes nearly all of, and 35 ps for tx_ready.
# The tx_ready paths end inside the partition behind its own hold buffers, and
# at SS the top's registers stand about 20 ps after the partition's, so on
# run T30 the LVT BUFx2 (31 ps into the 3.6 fF pin) left -3.3 ps of setup at
# global route with 21.4 ps of hold at FF. SLVT gives 25 ps at SS for 1.8 ps
# less at FF.
export FLOOR_TX_OUTPUT_BUFFER := BUFx4_ASAP7_75t_L
export FLOOR_TX_INPUT_BUFFER := BUFx2_ASAP7_75t_SL
export FLOOR_TX_SPARE_ROWS := 2
export FLOOR_HALO := 2
export FLOOR_ROW_MIN := 14
export FLOOR_TAP_DISTANCE := 25
export FLOOR_CHAIN_TABLE := *u_chain_ram*
export FLOOR_QUEUE := *u_repl_queue*
export FLOOR_HEAD_BANKS := *gen_head_bank*
export FLOOR_HEAD_POSITIONS := 0.12 0.3 0.7 0.88
export FLOOR_WALKER_GAP := 24
export FLOOR_PIN_LAYER := M5
export FLOOR_SIDE_PIN_LAYER := M4
export FLOOR_NORTH_PIN_REACH := 100

# POWER GRID
# M8 straps of alternate nets stand in every gap between M6 pairs, each net
# every two M6 pitches. M9 straps of alternate nets stand every 2.7 um,
# 1.1 um apart.
export PDN_PITCH := 5.4
export PDN_M8_PITCH := 10.8
export PDN_M8_WIDTH := 2.0
export PDN_M9_PITCH := 5.4
export PDN_M9_WIDTH := 1.6

# PLACE
export PLACE_LAYERS := M2-M7
export PLACE_CLOCK_LAYERS := M4-M7
export PLACE_VTS := L
export PLACE_TREE_NETS := scan_en
export PLACE_TREE_LEAF := 24
export PLACE_TREE_BUFFER := BUFx4_ASAP7_75t_L
export PLACE_DENSITY := 0.55

# The partitions' scan ports cross the strip from the west edge, up to 450 um.
# Without a cap, repair left the last 250 um into the partition pin to one
# driver, which read 670 ps of slew and 220 to 390 ps of wire at global route.
export PLACE_MAX_WIRE_LENGTH := 80

# CLOCK TREE
# The SRAMs' clock gates join the register tree after it is built, on the
# nearest register's leaf, and the tree hook takes them up a level once the
# trunk is balanced. The partitions' clock pins stay on the tree, which the
# level's own hook builds.
export CTS_MACRO_SINKS := fakeregfile_64x64 fakeram_256x64
export CTS_MACRO_TAP := leaf
export CTS_CONTROL_PORTS := clk tod_clk rst_n tod_rst_n scan_en test_mode scan_in* scan_out*

# The top's sinks are balanced to the partition's registers at FF, which
# arrive 135 ps after the partition's clock pin there, the mean that the
# routed partition reports (run P7). The tx_ready pins reach the partition's transmit
# registers with no delay on the top's side, so their hold at FF needs the
# top's mean no earlier than those registers. Balanced at SS instead, the
# top arrived 10 ps early at FF and missed that hold by 0.1 ps. At SS the
# top then stands about 20 ps after the partition.
export CTS_BALANCE_CORNER := FF
export CTS_PARTITION_LATENCY := 135

# REPAIR
# The top's SRAM inputs and the short paths from the partitions' outputs
# into the strip take more hold buffers than the platform's 20%.
export REPAIR_HOLD_BUFFER_PERCENT := 25

# Run T18 met setup by 0.1 ps and hold by 10.0 ps at global route, and
# after detailed routing missed setup by 36.9 ps at SS (the walker's
# accounting paths into its walk gate) and hold by 4.1 ps at FF (the
# replication queue's SRAM inputs). Global route repairs with that much in
# hand, and hold repair keeps 20 ps at the tree and at global route.
export GRT_SETUP_MARGIN := 40
export REPAIR_HOLD_MARGIN := 20

# On T31 routing left hold at FF 13 to 18 ps under the global route's
# estimate on two paths, +3.5 ps from a spare flop's QN into the next scan
# input and +4.7 ps on tx_ready[9], under the +5 ps reserve. The final stage
# slows such paths by Vt swaps until they keep 6 ps.
export FINAL_ECO_HOLD_MARGIN := 6

# T18's routed wires left four pins over Liberty's 320 ps slew limit at SS,
# the worst a scan input at 378 ps, 18% over, all within the 10% margin at
# global route. The top repairs slew with 25% in hand.
export REPAIR_SLEW_MARGIN := 25

# ROUTING
# Signals route M2 to M7, over the partitions on M7 only. M8 and M9 carry
# power. The global router holds every clock net that drives no register to
# the clock layers. On M6 and M7 alone, the steering units' gated clocks
# climbed out of their 11 um band and left 80 edges overflowed next to the
# partitions' pins after five rounds, where M4 to M7 left none.
export ROUTE_LAYERS := M2-M7
export ROUTE_CLOCK_LAYERS := M4-M7

# With a flat 0.25 the global router took the partitions' scan wires along
# the strip on M2 and M3, 500 um of them for a 180 um hop, and they missed by
# 556 ps. Holding back more of M2 and M3 moves such wires up. At 0.7 and 0.6
# the steering units' band overflowed in repair's incremental routing.
export GRT_ADJUSTMENTS := M2 0.5 M3 0.4 M4-M7 0.15


# Rounds of ten let the router change its costs sooner. With fifty, one
# route of the top still had overflow after 58 rounds and 12 minutes, where
# rounds of ten cleared it in 7 to 11 minutes.
export GRT_ITERATIONS := 10

# M6 held back along the trunk row (flow/etm_top/grt_pre.tcl), one row
# above and below the trunk's buffers.
export GRT_TRUNK_BAND := 1.08
export GRT_TRUNK_ADJUSTMENT := 0.8

# A second round of setup repair stopped three runs out of four in the
# global router's incremental update (GRT-0228 and GRT-0229, an edge usage
# of 65534 or 65535 after repair had removed a buffer), so the top takes one.
export GRT_SETUP_ROUNDS := 1

# ABSTRACT
# The top's own views, for the chip, come from its routed and extracted
# layout, with the partitions' views at the same corner.
export ABSTRACT_SOURCE := final
