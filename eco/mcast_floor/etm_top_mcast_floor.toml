include = ["signoff/etm_top.limits.toml", "signoff/etm_top.sources.toml"]
design = "eco/mcast_floor/design.json"
patience = 4

[files]
synth = "build/etm_top_mcast_floor/1_synth.v"
odb = "build/etm_top_mcast_floor/final.odb"
gds = "build/etm_top_mcast_floor/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "etm_partition"
lef = "build/etm_partition/etm_partition.lef"
gds = "build/etm_partition/final.gds"
lib = { slow = "build/etm_partition/etm_partition_SS.lib", typical = "build/etm_partition/etm_partition_TT.lib", fast = "build/etm_partition/etm_partition_FF.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["constraints/etm_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/etm_top.shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "tod_rst_n"]
modes = ["func"]
reason = "outside reset pins, each sampled by a two-stage synchronizer in its own clock"

# Mode shift only shifts the chains, and the crossing search leaves it out,
# so the reset pins need no entry of their own there. After scan insertion
# the registers' outputs are QN nets, so the entries name the registers.
[[crossing]]
scheme = "synchroniser"
from = ["u_tod.counter[15]_reg", "u_tod.gray[*]_reg"]
reason = "Gray-coded time of day, of which one bit changes a tick; gray[15] also serves as counter[15], which has the same next state"

[[crossing]]
scheme = "reset"
from = ["u_tod.reset_flag_reg"]
reason = "time-of-day reset state, a level that lasts many clk cycles, taken into clk by a reset synchronizer"

# STRUCTURE
# The interface specification (section "Credit bus") gives bit 38 no field in either word:
# a credit word has 0 in bits 39 to 36, and a read response has 1 and 0 in
# bits 39 and 38 ahead of its tag.
[[allow]]
what = "constant_output"
names = ["crd_data[38]"]
reason = "crd_data[38] is 0 in both word kinds of the credit bus"

# METAL-ONLY FIX
# Release 1.2 is 1.1's routed top with the multicast threshold floor made in
# spare cells, metal and vias. Every cell, place, pin and clock-tree cell of
# 1.1 stays; only the nets that the fix changes are routed again.
[frozen]
start = "build/etm_top/final.odb"
keep = ["ports", "base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "a metal-only fix on release 1.1's routed top: spare cells are rewired in metal and vias, and no cell is added, moved, resized or removed"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Every net whose pin list the fix changes, and no other: 11 new nets,
# 15 existing nets that gain or lose pins and 4 tie nets (the fix stage's
# changed.txt).
[[goal]]
figure = "nets_rerouted"
min = 30
max = 30
