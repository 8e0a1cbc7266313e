include = "signoff/kapok_trig.limits.toml"
name = "kapok_trig_2_1"
# release 2.1: the patched copy that make src writes, laid out from synthesis
design = "design_2_1.json"
patience = 4
# cfg_clk is core_clk divided by two outside the block, with rising edges aligned
related_clocks = [["cfg_clk", "core_clk"]]

[files]
synth = "build/orfs/results/asap7/kapok_trig/rel21/1_2_yosys.v"
odb = "build/orfs/results/asap7/kapok_trig/rel21_eco/6_final.odb"
gds = "build/orfs/results/asap7/kapok_trig/rel21_eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kapok_trig_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kapok_trig_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/src/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/src/models/fakeregfile_64x64.sv"]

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

# Bumps of the chip's grid, one per rail every 43.2 um each way, on crossings
# of the rail's M8 and M9 straps. The VSS bumps sit between the VDD bumps.
[power]
sources.VDD = [
  ["M9", 29.608, 8.48], ["M9", 72.808, 8.48], ["M9", 116.008, 8.48], ["M9", 159.208, 8.48],
  ["M9", 29.608, 51.68], ["M9", 72.808, 51.68], ["M9", 116.008, 51.68], ["M9", 159.208, 51.68],
  ["M9", 29.608, 94.88], ["M9", 72.808, 94.88], ["M9", 116.008, 94.88], ["M9", 159.208, 94.88],
  ["M9", 29.608, 138.08], ["M9", 72.808, 138.08], ["M9", 116.008, 138.08], ["M9", 159.208, 138.08],
]
sources.VSS = [
  ["M9", 26.008, 26.48], ["M9", 69.208, 26.48], ["M9", 112.408, 26.48], ["M9", 155.608, 26.48],
  ["M9", 26.008, 69.68], ["M9", 69.208, 69.68], ["M9", 112.408, 69.68], ["M9", 155.608, 69.68],
  ["M9", 26.008, 112.88], ["M9", 69.208, 112.88], ["M9", 112.408, 112.88], ["M9", 155.608, 112.88],
]

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_capture.wr_ptr_gray", "u_recorder.wr_ptr_gray", "u_dump_fifo.wr_gray_q", "u_readout.rd_ptr_gray",
  "u_readout.rd_ptr_q[6]", "u_dump_fifo.rd_gray_q", "u_acq.arm_toggle_q", "u_acq.stop_toggle_q",
  "u_hist.snap_req_toggle", "u_readout.snap_ack_toggle", "u_csr.event_en"]
reason = "Gray pointers of the sample FIFO, event memory and dump FIFO, the arm and stop toggles, the snapshot request and acknowledge toggles and the event enable bit, each through two stages"

[[crossing]]
scheme = "qualified"
from = ["u_capture.entry"]
to = ["u_meso_fifo.word_data", "u_meso_fifo.word_valid"]
reason = "sample FIFO entries, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_dump_fifo.entry_q", "u_hist.snap_drops", "u_hist.snap_total"]
to = ["u_readout.axis_tdata"]
reason = "dump FIFO entries behind the synchronized write pointer, and the drop count and sample total held while the snapshot request is in flight"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["smp_rst_n", "core_rst_n", "cfg_rst_n", "rd_rst_n"]
reason = "each reset port enters a two-stage synchronizer in every domain that it resets"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another, transparent while their clock is low"

[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "the block answers only OKAY (00) and SLVERR (10), so the low bit of each response is always 0"

[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "every register is a 32-bit word, so the byte offset within the word is not decoded"

[[coverage.exclude]]
module = "comma_align"
text = ["if (total >= 5'd20) begin", "2'd2: rest = 9'(joined >> 20);"]
reason = "at N_INTERP = 6 at most 9 bits wait and a word adds at most 7, so 20 bits are never present and two symbols are never taken from 20"

[[coverage.exclude]]
module = "crossing_compact"
text = ["offset_q[7:4] <= before_2[4] ? 4'd15 : before_2[3:0];", "offset_q[11:8] <= before_3[4] ? 4'd15 : before_3[3:0];"]
reason = "a reporting sample cannot arm, so two crossings are at least two slots apart: at most 8 in slots 0 to 15 and 12 in slots 0 to 23, never 16"
