include = "signoff/psp_slice.limits.toml"
design = "designs/psp_slice.json"
patience = 4

# The routed database is the ECO stage's; variant=base judges the flow's own before the ECO.
[vars]
variant = "eco"

[files]
synth = "build/psp_slice/results/asap7/psp_slice/base/1_2_yosys.v"
odb = "build/psp_slice/results/asap7/psp_slice/$variant/6_final.odb"
gds = "build/psp_slice/results/asap7/psp_slice/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/psp_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psp_slice.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/psp_sram_model.v", "tb/sram/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/sram/psp_sram_model.v", "tb/sram/fakeram7_256x34.v"]

[[allow]]
what = "constant_output"
reason = "reserved descriptor bits, zero by the interface specification (Descriptor)"
names = [
  "out_desc[431]", "out_desc[436]", "out_desc[437]", "out_desc[438]", "out_desc[439]", "out_desc[457]",
  "out_desc[458]", "out_desc[459]", "out_desc[460]", "out_desc[461]", "out_desc[462]", "out_desc[463]",
  "out_desc[464]", "out_desc[465]", "out_desc[466]", "out_desc[467]", "out_desc[468]", "out_desc[469]",
  "out_desc[470]", "out_desc[471]", "out_desc[472]", "out_desc[473]", "out_desc[474]", "out_desc[475]",
  "out_desc[476]", "out_desc[477]", "out_desc[478]", "out_desc[479]", "out_desc[487]", "out_desc[488]",
  "out_desc[489]", "out_desc[490]", "out_desc[491]", "out_desc[492]", "out_desc[493]", "out_desc[494]",
  "out_desc[495]", "out_desc[496]", "out_desc[497]", "out_desc[498]", "out_desc[499]", "out_desc[500]",
  "out_desc[501]", "out_desc[502]", "out_desc[503]", "out_desc[504]", "out_desc[505]", "out_desc[506]",
  "out_desc[507]", "out_desc[508]", "out_desc[509]", "out_desc[510]", "out_desc[511]",
]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched in the layout"

# Port budgets of the slice, derived from the top's (see the constraints document)
[[timing.port]]
name = ["in_valid", "in_data*", "in_sop", "in_eop", "in_empty*", "in_psp_offset*", "out_ready"]
input_ns = [0.0, 0.430]

[[timing.port]]
name = ["in_ready", "out_valid", "out_data*", "out_sop", "out_eop", "out_empty*", "out_desc*"]
output_ns = [0.0, 0.475]

[[timing.port]]
name = ["key_req_ready", "key_fill_*", "cfg_*"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["key_req_valid", "key_req_spi*", "key_req_gen", "evt_*", "sts_gen_busy*"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["rst_n"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["scan_en", "scan_mode", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.480]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.525]

[[timing.port]]
name = ["scan_en", "scan_mode", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 5.100]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 5.100]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0
