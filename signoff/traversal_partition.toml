# Traversal partition sign-off
include = "signoff/traversal_partition.limits.toml"
design = "designs/traversal_partition.json"

[files]
synth = "build/traversal_partition/1_synth.v"
odb = "build/traversal_partition/9_final.odb"
gds = "build/traversal_partition/final.gds"

# Ray stores and stack banks, with the project's own models and the corner views that the kit rule scales
# from their typical view
[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]
lib = { slow = "build/kit/lib/fakeram7_64x256_SS.lib", typical = "build/kit/lib/fakeram7_64x256_TT.lib", fast = "build/kit/lib/fakeram7_64x256_FF.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]
lib = { slow = "build/kit/lib/fakeram_256x64_SS.lib", typical = "build/kit/lib/fakeram_256x64_TT.lib", fast = "build/kit/lib/fakeram_256x64_FF.lib" }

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

# Constant outputs and unread inputs of the word formats
[[allow]]
what = "constant_output"
names = [
  "hit_data[18]", "hit_data[19]", "hit_data[20]", "hit_data[21]", "hit_data[22]", "hit_data[23]",
  "hit_data[104]", "hit_data[105]", "hit_data[106]", "hit_data[107]", "hit_data[108]", "hit_data[109]",
  "hit_data[110]", "hit_data[111]", "hit_data[112]", "hit_data[113]", "hit_data[114]", "hit_data[115]",
  "hit_data[116]", "hit_data[117]", "hit_data[118]", "hit_data[119]", "hit_data[120]", "hit_data[121]",
  "hit_data[122]", "hit_data[123]", "hit_data[124]", "hit_data[125]", "hit_data[126]", "hit_data[127]"
]
reason = "the hit word's status is 8'h00, 8'h01 or 8'h02, and its bits [127:104] are zero, as the interface's hit word gives them"

[[allow]]
what = "constant_output"
names = [
  "node_req_data[6]", "node_req_data[7]", "node_req_data[8]", "node_req_data[278]", "node_req_data[279]",
  "node_req_data[280]", "node_req_data[281]", "node_req_data[282]", "node_req_data[283]",
  "node_req_data[284]", "node_req_data[285]", "node_req_data[286]", "node_req_data[287]"
]
reason = "a node request leaves the partition with tag[8:6] at 0 for the top to fill in, and its bits [287:278] are zero"

[[allow]]
what = "constant_output"
names = [
  "transform_req_data[6]", "transform_req_data[7]", "transform_req_data[8]", "transform_req_data[265]",
  "transform_req_data[266]", "transform_req_data[267]", "transform_req_data[268]", "transform_req_data[269]",
  "transform_req_data[270]", "transform_req_data[271]", "transform_req_data[272]", "transform_req_data[273]",
  "transform_req_data[274]", "transform_req_data[275]", "transform_req_data[276]", "transform_req_data[277]",
  "transform_req_data[278]", "transform_req_data[279]", "transform_req_data[280]", "transform_req_data[281]",
  "transform_req_data[282]", "transform_req_data[283]", "transform_req_data[284]", "transform_req_data[285]",
  "transform_req_data[286]", "transform_req_data[287]"
]
reason = "a transform request leaves the partition with tag[8:6] at 0 for the top to fill in, and its bits [287:265] are zero"

[[allow]]
what = "unread_input"
names = [
  "node_rsp_data[6]", "node_rsp_data[7]", "node_rsp_data[8]", "node_rsp_data[95]"
]
reason = "the partition ignores a node result's tag[8:6], which names the partition, and its unused bit 95"

[[allow]]
what = "unread_input"
names = [
  "transform_rsp_data[6]", "transform_rsp_data[7]", "transform_rsp_data[8]", "transform_rsp_data[249]",
  "transform_rsp_data[250]", "transform_rsp_data[251]", "transform_rsp_data[252]", "transform_rsp_data[253]",
  "transform_rsp_data[254]", "transform_rsp_data[255]"
]
reason = "the partition ignores a transform response's tag[8:6] and its bits [255:249]"

[[allow]]
what = "unread_input"
names = [
  "ray_data[240]", "ray_data[241]", "ray_data[242]", "ray_data[243]", "ray_data[244]", "ray_data[245]",
  "ray_data[246]", "ray_data[247]", "ray_data[248]", "ray_data[249]", "ray_data[250]", "ray_data[251]",
  "ray_data[252]", "ray_data[253]", "ray_data[254]", "ray_data[255]"
]
reason = "the ray word's bits [255:240] are reserved and ignored"
