include = "signoff/kapok_trig.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/orfs/results/asap7/kapok_trig/base/1_2_yosys.v"
odb = "build/orfs/results/asap7/kapok_trig/base/6_final.odb"
gds = "build/orfs/results/asap7/kapok_trig/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kapok_trig_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kapok_trig_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains are stitched after global placement"

# ports that the specification's limits leave out
[[timing.port]]
name = "acq_*"
modes = ["func"]
input_ns = [0.0, 1.100]
output_ns = [0.0, 1.100]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# the tester's budget in shift, 30% of the scan_clk period each way
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
