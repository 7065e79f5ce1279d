include = "signoff/rc_tile.limits.toml"
design = "designs/rc_tile.json"

[files]
synth = "build/rc_tile/1_synth.v"
odb = "build/rc_tile/7_eco.odb"
gds = "build/rc_tile/7_eco.gds"

# Port budgets
# rs_in_* leaves 700 ps of the inter-tile cycle to the select and mapping logic of
# stage 1; the other inputs are registered at the pins.
[[timing.port]]
name = ["rs_in_*"]
modes = ["func"]
input_ns = [0.0, 0.243]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["rs_out_*"]
modes = ["func"]
output_ns = [0.0, 0.700]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["cfg_*", "rst_n", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.700]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["clk", "scan_en", "test_mode"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["constraints/rc_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rc_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement, then put in order of clock arrival after the clock tree"
