include = "signoff/etm_partition.limits.toml"
design = "designs/etm_partition.json"
patience = 3

[files]
synth = "build/etm_partition/1_synth.v"
odb = "build/etm_partition/final.odb"
gds = "build/etm_partition/final.gds"

# POWER
# A third below release 1.2 on the bench's workload at 900 MHz, for a partition.
[[goal]]
figure = "power_mw"
max = 21.6

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# The top's memories, which the bench around the partition needs
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/etm_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/etm_partition.shift.sdc"]

# PORT BUDGETS
# Derived from the top's registered boundary in the constraints note.
[[timing.port]]
name = ["enq_valid", "enq_data", "cfg_valid", "cfg_write", "cfg_address", "cfg_write_data"]
modes = ["func"]
input_ns = [0.0, 0.235]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["enq_ready", "cfg_read_valid", "cfg_read_data", "fill_*", "admission_*"]
modes = ["func"]
output_ns = [0.0, 0.17]

[[timing.port]]
name = ["tx_*"]
modes = ["func"]
input_ns = [0.0, 0.595]
output_ns = [0.0, 0.49]

[[timing.port]]
name = ["scan_*", "test_mode"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# STRUCTURE
# The widest writable partition register is quantum, bits 13:0, so the
# upper bits of a configuration write have no register to reach (Crombec-ETM
# interface, section "Partition registers").
[[allow]]
what = "unread_input"
names = ["cfg_write_data[14]", "cfg_write_data[15]", "cfg_write_data[16]", "cfg_write_data[17]", "cfg_write_data[18]", "cfg_write_data[19]", "cfg_write_data[20]", "cfg_write_data[21]", "cfg_write_data[22]", "cfg_write_data[23]", "cfg_write_data[24]", "cfg_write_data[25]", "cfg_write_data[26]", "cfg_write_data[27]", "cfg_write_data[28]", "cfg_write_data[29]", "cfg_write_data[30]", "cfg_write_data[31]"]
reason = "no partition register is wider than 14 bits"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"
