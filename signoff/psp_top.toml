include = "signoff/psp_top.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/psp_top/results/asap7/psp_top/base/1_2_yosys.v"
odb = "build/psp_top/results/asap7/psp_top/eco/6_final.odb"
gds = "build/psp_top/results/asap7/psp_top/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/psp_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psp_top.sdc"]

[[macro]]
name = "psp_slice"
lef = "build/psp_slice/results/asap7/psp_slice/eco/psp_slice.lef"
gds = "build/psp_slice/results/asap7/psp_slice/eco/6_final.gds"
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

[[allow]]
what = "constant_output"
reason = "reserved descriptor bits, zero by the interface specification (Descriptor)"
names = [
  "out0_desc[431]", "out0_desc[436]", "out0_desc[437]", "out0_desc[438]", "out0_desc[439]", "out0_desc[457]",
  "out0_desc[458]", "out0_desc[459]", "out0_desc[460]", "out0_desc[461]", "out0_desc[462]", "out0_desc[463]",
  "out0_desc[464]", "out0_desc[465]", "out0_desc[466]", "out0_desc[467]", "out0_desc[468]", "out0_desc[469]",
  "out0_desc[470]", "out0_desc[471]", "out0_desc[472]", "out0_desc[473]", "out0_desc[474]", "out0_desc[475]",
  "out0_desc[476]", "out0_desc[477]", "out0_desc[478]", "out0_desc[479]", "out0_desc[487]", "out0_desc[488]",
  "out0_desc[489]", "out0_desc[490]", "out0_desc[491]", "out0_desc[492]", "out0_desc[493]", "out0_desc[494]",
  "out0_desc[495]", "out0_desc[496]", "out0_desc[497]", "out0_desc[498]", "out0_desc[499]", "out0_desc[500]",
  "out0_desc[501]", "out0_desc[502]", "out0_desc[503]", "out0_desc[504]", "out0_desc[505]", "out0_desc[506]",
  "out0_desc[507]", "out0_desc[508]", "out0_desc[509]", "out0_desc[510]", "out0_desc[511]", "out1_desc[431]",
  "out1_desc[436]", "out1_desc[437]", "out1_desc[438]", "out1_desc[439]", "out1_desc[457]", "out1_desc[458]",
  "out1_desc[459]", "out1_desc[460]", "out1_desc[461]", "out1_desc[462]", "out1_desc[463]", "out1_desc[464]",
  "out1_desc[465]", "out1_desc[466]", "out1_desc[467]", "out1_desc[468]", "out1_desc[469]", "out1_desc[470]",
  "out1_desc[471]", "out1_desc[472]", "out1_desc[473]", "out1_desc[474]", "out1_desc[475]", "out1_desc[476]",
  "out1_desc[477]", "out1_desc[478]", "out1_desc[479]", "out1_desc[487]", "out1_desc[488]", "out1_desc[489]",
  "out1_desc[490]", "out1_desc[491]", "out1_desc[492]", "out1_desc[493]", "out1_desc[494]", "out1_desc[495]",
  "out1_desc[496]", "out1_desc[497]", "out1_desc[498]", "out1_desc[499]", "out1_desc[500]", "out1_desc[501]",
  "out1_desc[502]", "out1_desc[503]", "out1_desc[504]", "out1_desc[505]", "out1_desc[506]", "out1_desc[507]",
  "out1_desc[508]", "out1_desc[509]", "out1_desc[510]", "out1_desc[511]", "out2_desc[431]", "out2_desc[436]",
  "out2_desc[437]", "out2_desc[438]", "out2_desc[439]", "out2_desc[457]", "out2_desc[458]", "out2_desc[459]",
  "out2_desc[460]", "out2_desc[461]", "out2_desc[462]", "out2_desc[463]", "out2_desc[464]", "out2_desc[465]",
  "out2_desc[466]", "out2_desc[467]", "out2_desc[468]", "out2_desc[469]", "out2_desc[470]", "out2_desc[471]",
  "out2_desc[472]", "out2_desc[473]", "out2_desc[474]", "out2_desc[475]", "out2_desc[476]", "out2_desc[477]",
  "out2_desc[478]", "out2_desc[479]", "out2_desc[487]", "out2_desc[488]", "out2_desc[489]", "out2_desc[490]",
  "out2_desc[491]", "out2_desc[492]", "out2_desc[493]", "out2_desc[494]", "out2_desc[495]", "out2_desc[496]",
  "out2_desc[497]", "out2_desc[498]", "out2_desc[499]", "out2_desc[500]", "out2_desc[501]", "out2_desc[502]",
  "out2_desc[503]", "out2_desc[504]", "out2_desc[505]", "out2_desc[506]", "out2_desc[507]", "out2_desc[508]",
  "out2_desc[509]", "out2_desc[510]", "out2_desc[511]", "out3_desc[431]", "out3_desc[436]", "out3_desc[437]",
  "out3_desc[438]", "out3_desc[439]", "out3_desc[457]", "out3_desc[458]", "out3_desc[459]", "out3_desc[460]",
  "out3_desc[461]", "out3_desc[462]", "out3_desc[463]", "out3_desc[464]", "out3_desc[465]", "out3_desc[466]",
  "out3_desc[467]", "out3_desc[468]", "out3_desc[469]", "out3_desc[470]", "out3_desc[471]", "out3_desc[472]",
  "out3_desc[473]", "out3_desc[474]", "out3_desc[475]", "out3_desc[476]", "out3_desc[477]", "out3_desc[478]",
  "out3_desc[479]", "out3_desc[487]", "out3_desc[488]", "out3_desc[489]", "out3_desc[490]", "out3_desc[491]",
  "out3_desc[492]", "out3_desc[493]", "out3_desc[494]", "out3_desc[495]", "out3_desc[496]", "out3_desc[497]",
  "out3_desc[498]", "out3_desc[499]", "out3_desc[500]", "out3_desc[501]", "out3_desc[502]", "out3_desc[503]",
  "out3_desc[504]", "out3_desc[505]", "out3_desc[506]", "out3_desc[507]", "out3_desc[508]", "out3_desc[509]",
  "out3_desc[510]", "out3_desc[511]",
]

[[allow]]
what = "unread_input"
reason = "APB addresses are byte addresses whose bits 1:0 are ignored (interface specification, Ports)"
names = ["apb_paddr[0]", "apb_paddr[1]"]

# Clock-domain crossings between apb_pclk and core_clk, all through psp_cdc (plan, Clocking)
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.ack_toggle_reg", "u_cdc.request_toggle_reg"]
reason = "request and answer toggles of the APB command handshake, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1_reg", "u_core_reset_sync.stage2_reg"]
reason = "core_rst_n is asserted asynchronously and released through its synchronizer (interface specification, Resets)"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_apb_reset_sync.stage1_reg", "u_apb_reset_sync.stage2_reg"]
reason = "apb_presetn is asserted asynchronously and released through its synchronizer (interface specification, Resets)"

[[crossing]]
scheme = "reset"
from = ["u_apb_reset_sync.stage2_reg", "u_core_reset_sync.stage2_reg"]
reason = "each domain's synchronized reset reaches the other domain only through a two-stage synchronizer, so that a command is taken only while both domains are out of reset"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.request_write_reg", "u_cdc.request_wdata[*]_reg", "u_cdc.request_addr[*]_reg", "u_apb_regs.mkey[*][*]_reg"]
to = ["cmd_write_reg", "cmd_wdata[*]_reg", "cmd_addr[*]_reg", "cmd_key[*]_reg"]
reason = "a command's address and data, and the master keys, change in the APB domain no later than the edge at which the request toggle flips and hold until the answer; the core loads them when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["core_err_reg", "core_rdata[*]_reg"]
to = ["apb_prdata[*]_reg", "apb_pslverr_reg"]
reason = "read data and error are held in the core domain from before the answer toggle flips; the APB side loads them when the synchronized toggle changes"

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
