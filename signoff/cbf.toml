include = "signoff/cbf.limits.toml"
design = "design.json"

# 86,000 cells flat: every tool gets three times its usual time
patience = 3

# the final database after the ECO, mending and hold rounds; -D final=6_2_final judges the routed one
# before it
[vars]
final = "7_6_final"

[files]
synth = "build/cbf/1_synth.v"
odb = "build/cbf/$final.odb"
gds = "build/cbf/$final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/cbf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/cbf_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains after global placement"

# South ports, and the west and east ports in scan shift. The SoC's registers
# take half the period on reset and scan data, and a fifth on the scan enable.
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.5208]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5208]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.2083]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5208]
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]
load_ff = 10

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 0.415]
load_ff = 10
