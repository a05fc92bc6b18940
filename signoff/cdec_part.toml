# cdec_part, the decoder partition

include = "signoff/cdec_part.limits.toml"
design = "designs/cdec_part.json"

[files]
synth = "build/cdec_part/synth.v"
def = "build/cdec_part/final.def"
gds = "build/cdec_part/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/cdec_part/cdec_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cdec_part/cdec_part.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/cdec_part/cdec_part.sdc"]

# Boundary budgets
# Every port has a register on both sides of the boundary, so the top's
# register and repeaters take 55% of the period ahead of an input and 50%
# after an output. An input holds for 10 ps, since at FF the top's register
# and its wire to the pin take at least 47.1 ps (run S3) and the partition's
# flops stand 35 ps behind the top's registers.
[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.010, 0.611]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.010, 5.5]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Register files
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# Top-level SRAMs, for the bench that tests the partition where it stands
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# Reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "the pin reaches only the partition's reset synchronizer"

# Power
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
