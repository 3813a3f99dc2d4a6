include = "signoff/bookcache.limits.toml"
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
