# bingata_cdec, the top level

include = ["signoff/bingata_cdec.limits.toml", "signoff/bingata_cdec_bumps.toml", "signoff/bingata_cdec_macro_power.toml"]
design = "design.json"

[files]
synth = "build/bingata_cdec/synth.v"
def = "build/bingata_cdec/final.def"
gds = "build/bingata_cdec/bingata_cdec.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/bingata_cdec/bingata_cdec.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bingata_cdec/bingata_cdec.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/bingata_cdec/bingata_cdec.sdc"]

# Color cache and fabric ports
[[timing.port]]
name = "tile_*"
modes = ["func", "mbist"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "mem_*"
modes = ["func", "mbist"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_*"
modes = ["func", "mbist"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Shift mode keeps the functional budgets of the three interfaces
[[timing.port]]
name = "tile_*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "mem_*"
modes = ["shift"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan ports, 40% of the period on each side of the tester
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.4444]
output_ns = [0.0, 0.4444]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# TAP, 2 ns of each half period of tck for the tester and the board
[[timing.port]]
name = "tms"
input_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "tdi"
input_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "trst_n"
input_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "tdo"
output_ns = [0.0, 2.0]
load_ff = 10

# Clock and reset pins
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "tck"
driver = "BUFx4_ASAP7_75t_R"

# Hardened partition
[[macro]]
name = "cdec_part"
lef = "build/cdec_part/cdec_part.lef"
gds = "build/cdec_part/final.gds"
lib = { slow = "build/cdec_part/cdec_part_slow.lib", typical = "build/cdec_part/cdec_part_typical.lib", fast = "build/cdec_part/cdec_part_fast.lib" }

# Metadata SRAMs
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_part*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement, and each partition chain then follows a top segment, so a partition's scan inputs, which act only while scan_en is high, are held in the comparison"

# Resets
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_part0.rst_n", "u_part1.rst_n", "u_part2.rst_n", "u_part3.rst_n"]
modes = ["func", "mbist"]
reason = "each partition takes the raw rst_n into its own reset synchronizer on its ungated clock, which the partition's own crossings check judges"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func", "mbist"]
reason = "each pin reaches only its domain's reset synchronizer"

# Register port handshake and status
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_regs.hold_request", "u_cfg_regs.hold_ack", "u_cfg_regs.sequence_done", "u_cfg_regs.image_need", "u_cfg_regs.idle_status", "u_cfg_regs.sweeping_status"]
reason = "four-phase request and acknowledge between cfg_clk and clk, and status levels, each from one flop into a two-flop synchronizer that neither side's reset clears"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2"]
reason = "the core's synchronized reset reaches cfg_clk only at the register port's reset synchronizer u_cfg_regs.u_core_alive, which clears at once and releases on cfg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.part_enable_register", "u_cfg_regs.header_base_register", "u_cfg_regs.clear_color_register", "u_cfg_regs.hold_address", "u_cfg_regs.hold_invalidate"]
reason = "the registers, the written address and the invalidate flag are held while hold_request is high, and clk takes them only in the two cycles after the synchronized request arrives"

# Memory BIST through the TAP
[[crossing]]
scheme = "synchroniser"
from = ["u_jtag_tap.bist_request", "u_mbist.start_ack", "u_mbist.running", "u_mbist.done"]
reason = "four-phase start request and acknowledge between tck and clk, and the running and done levels, each from one flop into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.top_fail", "u_mbist.part_fail"]
reason = "the fail bits are steady while done is 1: u_mbist sets top_fail at compares during a run and part_fail at the edge that sets done, and clears both only at the edge that clears done for a start or in rst_n. tck takes them once, at the first edge that sees the synchronized done with the start handshake closed, and shows them, with done, two edges later only if the synchronized done has stayed high, and as 0 before that"

# Reserved request bits
[[allow]]
what = "unread_input"
names = ["tile_req_data[48]", "tile_req_data[49]", "tile_req_data[50]", "tile_req_data[51]", "tile_req_data[52]", "tile_req_data[53]", "tile_req_data[54]", "tile_req_data[55]", "tile_req_data[56]", "tile_req_data[57]", "tile_req_data[58]", "tile_req_data[59]", "tile_req_data[60]", "tile_req_data[61]", "tile_req_data[62]", "tile_req_data[63]"]
reason = "bits 63 to 48 of a tile request are reserved and ignored, as the interface specification states"

# Power
# Each partition draws its cells' own full-load power from its sign-off run
# plus the specification's 1.2 mW for each line-buffer and 1.5 mW for each
# tile-buffer register file, which make macro_power writes into the included
# bingata_cdec_macro_power.toml. Sign-off's default takes the partition's
# whole run, which counts the register files twice: their Liberty power
# (about 30 mW) and the specification's figures added on top of it.
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
