# Sign-off of the top: the limits, then what follows the implementation
include = "signoff/nfp_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/nfp_top/synth/nfp_top.v"
def = "build/nfp_top/final/nfp_top.def"
gds = "build/nfp_top/final/nfp_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/nfp_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nfp_top/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "nfp_tile"
lef = "build/nfp_tile/views/nfp_tile.lef"
gds = "build/nfp_tile/final/nfp_tile.gds"
lib = { slow = "build/nfp_tile/views/nfp_tile_ss.lib", typical = "build/nfp_tile/views/nfp_tile_tt.lib", fast = "build/nfp_tile/views/nfp_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops after the floorplan and stitches the top's own chains after placement"

# reserved bits of the record beat
[[allow]]
what = "unread_input"
names = ["s_axis_tdata[116]", "s_axis_tdata[117]", "s_axis_tdata[118]", "s_axis_tdata[119]", "s_axis_tdata[120]", "s_axis_tdata[121]", "s_axis_tdata[122]", "s_axis_tdata[123]", "s_axis_tdata[124]", "s_axis_tdata[125]", "s_axis_tdata[126]", "s_axis_tdata[127]"]
reason = "bits 116 to 127 of every record beat are reserved, and the interface ignores them on input"

# register crossing between clk_reg and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.acknowledge_toggle", "u_regs.request_toggle"]
reason = "toggle handshake of the register crossing, each toggle through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.reset_n_out", "u_register_reset.reset_n_out", "u_regs.u_core_reset_sync.sync_out"]
reason = "each domain's registered reset, and the register side's view of the compute reset, reach the other domain through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.read_data"]
to = ["u_regs.reg_rdata"]
reason = "read data loaded only when the compute side serves a read, and held from its acknowledge toggle until the next read, across a reset of either side"

[[crossing]]
scheme = "qualified"
from = ["u_regs.request_select", "u_regs.request_data", "u_regs.request_operation"]
reason = "request fields loaded only when the register side starts a transfer, and held from its request toggle until the acknowledge returns, across a reset of either side"


[power]
workload = "test=workload"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"

# port entries beside the locked ones: clocks, resets, scan ports and shift mode
[[timing.port]]
name = "clk_*"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rst_core_n"
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rst_reg_n"
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]
load_ff = 5

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]
load_ff = 5

[[timing.port]]
name = "s_axis_tready"
modes = ["shift"]
output_ns = [0.0, 0.45]
load_ff = 5

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "m_axis_tready"
modes = ["shift"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
output_ns = [0.0, 0.45]
load_ff = 5

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5
