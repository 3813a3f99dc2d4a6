include = ["signoff/bookcache.limits.toml", "signoff/bookcache_bumps.toml"]
design = "design.json"

[files]
synth = "build/bookcache/synth.v"
odb = "build/bookcache/final.odb"
gds = "build/bookcache/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[mode]]
name = "func"
sdc = ["flow/bookcache.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/bookcache.sdc"]
vars = { MODE = "shift" }

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin into the two-flop reset synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after synthesis"

# ports outside their own mode keep a budget, so that no register is left
# unconstrained: scan ports carry the update port's budget in func, and the
# update and event ports keep their func budgets in shift
[[timing.port]]
name = ["scan_en", "scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["upd_valid", "upd_data", "upd_ready"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["evt_valid", "evt_data"]
modes = ["shift"]
output_ns = [0.0, 0.55]
