include = "signoff/psp_slice.limits.toml"
design = "designs/psp_slice.json"
patience = 4

[files]
synth = "build/psp_slice/results/asap7/psp_slice/base/1_synth.v"
odb = "build/psp_slice/results/asap7/psp_slice/base/6_final.odb"
gds = "build/psp_slice/results/asap7/psp_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/psp_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psp_slice.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/sram/fakeram7_256x34.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched in the layout"
