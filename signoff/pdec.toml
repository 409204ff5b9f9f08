include = "signoff/pdec.limits.toml"
design = "design.json"

[files]
synth = "build/pdec/synth/pdec.v"
def = "build/pdec/eco.def"
gds = "build/pdec/eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/grade_base.sdc", "constraints/pdec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_base.sdc", "constraints/pdec_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous reset pins, each through its own domain's synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.cfg_ack", "u_cdc.cfg_req", "u_cdc.core_down", "u_cdc.down_echo", "u_cdc.stat_ack", "u_cdc.stat_req"]
reason = "handshake levels of the configuration snapshot, the status word and each domain's view of the other's reset, each through a pdec_sync chain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_ring_rst_sync.stage[1]"]
reason = "the ring's synchronized reset, which the core sees through its own three-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.cfg_held"]
to = ["u_cdc.core_cfg"]
reason = "configuration word held in the ring domain while the core takes it on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.stat_held"]
to = ["u_cdc.ring_status"]
reason = "status word held in the core domain while the ring takes it on the synchronized request"

# hand-off views that the top reads as text, committed in views/ by make views-update
[[rebuilt]]
committed = "views/pdec.lef"
built = "build/pdec/views/pdec.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/pdec/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/pdec/views/*.sdc"

# targets of the release
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.065

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "power_mw"
max = 48.5

[[goal]]
figure = "placed_cells"
max = 58463

[[goal]]
figure = "ir_drop_pct"
max = 2.0

[[goal]]
figure = "bench_decode_cycles"
min = 6437
max = 6437

[[goal]]
figure = "bench_resync_cycles"
min = 48
max = 48

[[goal]]
figure = "bench_passthrough_cycles"
min = 2
max = 2
