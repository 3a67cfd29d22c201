include = "signoff/psp_top.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/psp_top/results/asap7/psp_top/base/1_2_yosys.v"
odb = "build/psp_top/results/asap7/psp_top/base/6_final.odb"
gds = "build/psp_top/results/asap7/psp_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/psp_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psp_top.sdc"]

[[macro]]
name = "psp_slice"
lef = "build/psp_slice/results/asap7/psp_slice/base/psp_slice.lef"
gds = "build/psp_slice/results/asap7/psp_slice/base/6_final.gds"
lib = { slow = "build/psp_slice/views/psp_slice_slow.lib", fast = "build/psp_slice/views/psp_slice_fast.lib", typical = "build/psp_slice/views/psp_slice_typical.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/psp_sram_model.v", "tb/sram/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/sram/psp_sram_model.v", "tb/sram/fakeram7_256x34.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/sram/psp_sram_model.v", "tb/sram/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched in the layout"

# Port budgets that the specification's limits leave to the implementation: scan ports in both modes,
# and the functional ports in scan shift, where they keep their functional budgets.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["in*", "out*"]
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["apb_psel", "apb_penable", "apb_pwrite", "apb_paddr*", "apb_pwdata*", "apb_prdata*", "apb_pready", "apb_pslverr"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
