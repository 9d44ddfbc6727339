# Traversal partition sign-off
include = "signoff/traversal_partition.limits.toml"
design = "designs/traversal_partition.json"

[files]
synth = "build/traversal_partition/1_synth.v"
odb = "build/traversal_partition/9_final.odb"
gds = "build/traversal_partition/final.gds"

# Ray stores and stack banks, with the project's own models
[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# Timing modes
[[mode]]
name = "func"
sdc = ["flow/traversal_partition/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/traversal_partition/shift.sdc"]

# Boundary ports in func
# Each port has an edge register on both sides. The top's half of the path crosses up to 400 um of
# spine to a far-end register and gets 800 ps, which leaves 234.67 ps inside the partition. An input
# comes from a register through at least its clock-to-output and one buffered wire, so it takes at
# least 20 ps outside.
[[timing.port]]
name = ["node_*", "transform_*", "ray_*", "hit_*", "tlas_root*", "wake", "busy", "stray_response"]
modes = ["func"]
input_ns = [0.02, 0.8]
output_ns = [0.0, 0.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Scan ports in func
# Scan data only moves in shift, so these ports keep half a period outside in func as well.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.533]
output_ns = [0.0, 0.533]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Clock, reset and test ports in func
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Data inputs in scan shift, half the shift period outside and at least 20 ps, as in func
[[timing.port]]
name = ["node_*", "transform_*", "ray_*", "hit_*", "tlas_root*", "wake"]
modes = ["shift"]
input_ns = [0.02, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Every port in scan shift, half the shift period outside
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the four chains stitched by location after synthesis"

# Reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset, released through the partition's two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift"]
reason = "the reset synchronizer stays out of the chains, so shift keeps the functional reset path"
