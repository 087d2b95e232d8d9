# Sign-off of the tile, 1.1 GHz speed grade: the grade's limits, then what follows the implementation
include = "signoff/nfp_tile_1100.limits.toml"
design = "designs/nfp_tile_1100.json"

[files]
synth = "build/nfp_tile_1100/synth/nfp_tile.v"
def = "build/nfp_tile_1100/final/nfp_tile.def"
gds = "build/nfp_tile_1100/final/nfp_tile.gds"

# The grade is a tile of its own netlist on the 1.0 GHz grade's master outline and pins.
[frozen]
start = "build/nfp_tile/final/nfp_tile.def"
keep = ["pins", "outline"]
reason = "the 1.1 GHz tile replaces the 1.0 GHz tile in the same top floorplan, so its outline and every pin stay as the 1.0 GHz grade's"

[[mode]]
name = "func"
sdc = ["constraints/nfp_tile_1100/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nfp_tile_1100/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops after the floorplan and stitches the chains after placement"

# port budgets of the 1.0 GHz grade (specification, Tile port budgets), with the grade's input
# minimums (specification, Speed grades, Tile hold recovery). The constraints give each corner its
# own minimum, the earliest arrival that the grade top's hubs deliver there less a margin, and an
# entry holds one figure for every mode and corner, against which the constraints' minimum may be no
# larger. So each entry holds the largest corner's minimum, SS's; the flat check of the top
# (make check-flat-1100) holds each corner's delivered minimum to that corner's own figure.
[[timing.port]]
name = "clk_core"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "clk_en"
input_ns = [0.085, 0.400]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "jb_*"
input_ns = [0.087, 0.200]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "drain_addr"
input_ns = [0.100, 0.200]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rst_core_n"
input_ns = [0.087, 0.200]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "cand_*"
output_ns = [0.0, 0.200]
load_ff = 17

[[timing.port]]
name = "drain_data"
output_ns = [0.0, 0.200]
load_ff = 17

# Scan ports carry data only in shift mode. Their functional budget is the top's nominal 100 ps plus
# the top's wire from the die edge, and in shift mode the top's 2.0 ns plus that wire.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.35]
load_ff = 17

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.25]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.25]
load_ff = 17

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_L"
