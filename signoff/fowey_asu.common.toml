# Fowey-ASU sign-off configuration of every layout

# SRAMs with the project's overwrite models
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# scan added by the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# scan ports in functional mode, held at half a period like APB
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# shift budgets: 4 ns of the 10 ns period outside the block on each side, scan_en included
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# functional ports keep their functional budgets in shift
[[timing.port]]
name = ["desc_*"]
modes = ["shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name = ["pw_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["res_*"]
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["cr_*"]
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# structure
[[allow]]
what = "unread_input"
names = [
  "desc_data[28]", "desc_data[29]", "desc_data[30]", "desc_data[31]", "desc_data[96]", "desc_data[97]",
  "desc_data[98]", "desc_data[99]", "desc_data[100]", "desc_data[101]", "desc_data[102]", "desc_data[103]",
  "desc_data[104]", "desc_data[105]", "desc_data[106]", "desc_data[107]", "desc_data[108]", "desc_data[109]",
  "desc_data[110]", "desc_data[111]", "desc_data[112]", "desc_data[113]", "desc_data[114]", "desc_data[115]",
  "desc_data[116]", "desc_data[117]", "desc_data[118]", "desc_data[119]", "desc_data[120]", "desc_data[121]",
  "desc_data[122]", "desc_data[123]", "desc_data[124]", "desc_data[125]",
]
reason = "reserved descriptor bits, which neither a PRIM nor a VERT uses"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset port enters only its own two-flop synchronizer, which asserts and releases that domain's reset at its clock edges"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cfg_request", "u_regs.cfg_ack", "u_regs.status_request", "u_regs.status_ack", "u_core_reset_sync.second_stage"]
reason = "request and acknowledge toggles of the two register handshakes, and the core reset state read by the APB side, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg_hold_*"]
reason = "configuration held stable while its request is open, captured by the core when the synchronized request changes"

[[crossing]]
scheme = "qualified"
from = ["u_regs.status_hold_*"]
reason = "status snapshot held stable while its request is open, captured by the APB side when the synchronized request changes"
