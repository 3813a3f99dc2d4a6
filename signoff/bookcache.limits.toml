kind = "block"
kit = "asap7"
# the size check allows 1.5 times this, 102,000 cells, or twice the planned 51,000
cells = 68000

[timing]
max_delay_ns = 1.25

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# update port, from the feed decoder
[[timing.port]]
name = ["upd_valid", "upd_data", "upd_ready"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# event port, to the trigger block
[[timing.port]]
name = ["evt_valid", "evt_data"]
modes = ["func"]
output_ns = [0.0, 0.55]

# scan ports
[[timing.port]]
name = ["scan_en", "scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw = { fakeram_256x128 = 4.0, fakeram7_256x256 = 7.0 }

# updates per cycle on books spread evenly over the banks
[[goal]]
figure = "bench_spread_rate"
min = 1.0

# updates per cycle on a mix with 20% refills or demotes
[[goal]]
figure = "bench_mix_rate"
min = 0.8

# updates per cycle on the same mix on full books, where each refill or
# demote chains over the leaves
[[goal]]
figure = "bench_chain_mix_rate"
min = 0.8

# longest update-to-event latency without contention
[[goal]]
figure = "bench_latency_cycles"
max = 7

# base outline at 50% utilization, 285.66 um by 204.66 um
[[goal]]
figure = "die_area_um2"
max = 58500
