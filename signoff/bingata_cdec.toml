# bingata_cdec, the top level

include = "signoff/bingata_cdec.limits.toml"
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
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func", "mbist"]
reason = "each pin reaches only its domain's reset synchronizer"

# Power
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
