include = ["signoff/etm_top.limits.toml", "signoff/etm_top.sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/etm_top/1_synth.v"
odb = "build/etm_top/final.odb"
gds = "build/etm_top/final.gds"

# POWER
# A third below release 1.2 on the bench's workload at 900 MHz, for the block, each partition at its own run's power.
[[goal]]
figure = "power_mw"
max = 111.6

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

# FUNCTION
# The address decode bench meets every target's window with each of address bits 15:9 changed
# (scripts/config_decode_check.sh also runs it on decode faults that the testbench's runs miss).
[[extra_bench]]
top = "etm_decode_tb"
files = ["tb/etm_ref_model.sv", "tb/etm_bench.sv", "tests/config_decode/etm_decode_tb.sv"]
plusargs = ["+test=decode"]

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
from = ["u_tod.gray[*]_reg", "u_tod.counter[15]_reg"]
reason = "Gray-coded time of day, of which one bit changes a tick; gray[15] and counter[15] have the same next state, and synthesis keeps one register of the two, counter[15] on main's netlist and in 1.2, gray[15] in the builds of 1.3's power work"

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
