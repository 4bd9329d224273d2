# Chestnut-EBU derivative ebu64, one pooling lane, at 1.41 GHz (709 ps)
include = ["signoff/ebu64.limits.toml", "signoff/ebu_blocks.toml"]
design = "design_ebu64.json"
patience = 3

[vars]
point = "recover"

[files]
synth = "build/ebu64/synth/ebu64.v"
def = "build/ebu64/$point/ebu64.def"
gds = "build/ebu64/gds/ebu64.gds"

# Hand-off views committed in views/, built again before every sign-off run
[[rebuilt]]
committed = "views/ebu64.lef"
built = "build/ebu64/handoff/ebu64.lef"

[[rebuilt]]
committed = "views/ebu64_func_*.lib"
built = "build/ebu64/handoff/ebu64_func_*.lib"

[[rebuilt]]
committed = "views/ebu64_shift_*.lib"
built = "build/ebu64/handoff/ebu64_shift_*.lib"

[[mode]]
name = "func"
sdc = ["constraints/ebu_func.sdc"]
vars = { CLK_PERIOD = "709" }

[[mode]]
name = "shift"
sdc = ["constraints/ebu_shift.sdc"]
vars = { CLK_PERIOD = "709" }

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ebu.u_errlog.req_q"]
reason = "request of the four-phase handshake that moves the core's error log to the APB side"

[[crossing]]
scheme = "synchroniser"
from = ["u_ebu.u_apb.ack_q"]
reason = "acknowledge of the same handshake, back to the core"

[[crossing]]
scheme = "qualified"
from = ["u_ebu.u_errlog.snap_tag_q", "u_ebu.u_errlog.snap_count_q", "u_ebu.u_errlog.snap_overflow_q"]
reason = "the snapshot is written only while request and synchronized acknowledge are low, and the APB side adds it only under its synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_ebu.u_apb.check_enable_q"]
reason = "CHECK_ENABLE of CTRL, a quasi-static control that the core takes through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ebu.u_apb.force_mismatch_q"]
reason = "FORCE_MISMATCH of CTRL, a quasi-static control that the core takes through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset enters its own domain through a three-flop synchronizer, assertion and release alike"
