include = "signoff/ebu.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/ebu/synth/ebu.v"
def = "build/ebu/place/ebu.def"

[[mode]]
name = "func"
sdc = ["constraints/ebu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ebu_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["model/macros/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped and stitched in the layout; the RTL ties scan_out low"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_errlog.req_q"]
reason = "request of the four-phase handshake that moves the core's error log to the APB side"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.ack_q"]
reason = "acknowledge of the same handshake, back to the core"

[[crossing]]
scheme = "qualified"
from = ["u_errlog.snap_tag_q", "u_errlog.snap_count_q", "u_errlog.snap_overflow_q"]
reason = "the snapshot is written only while request and synchronized acknowledge are low, and the APB side adds it only under its synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset enters its own domain through a three-flop synchronizer, assertion and release alike"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "scan_mode selects the reset pins directly past the synchronizers; the tester holds both resets inactive while shifting"
