# Implementation shared by both speed grades: files, views, crossings
design = "design.json"
include = "signoff/ebu_blocks.toml"
patience = 3

# The recovered database is the one signed off; point = "eco" times the
# closed point of the ECO round for the Vt report
[vars]
point = "recover"

[files]
synth = "build/ebu/synth/ebu.v"
def = "build/ebu/$point/ebu.def"
gds = "build/ebu/gds/ebu.gds"

# Hand-off views committed in views/, built again before every sign-off run
[[rebuilt]]
committed = "views/ebu.lef"
built = "build/ebu/handoff/ebu.lef"

[[rebuilt]]
committed = "views/ebu_func_*.lib"
built = "build/ebu/handoff/ebu_func_*.lib"

[[rebuilt]]
committed = "views/ebu_shift_*.lib"
built = "build/ebu/handoff/ebu_shift_*.lib"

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
scheme = "synchroniser"
from = ["u_apb.check_enable_q"]
reason = "CHECK_ENABLE of CTRL, a quasi-static control that the core takes through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.force_mismatch_q"]
reason = "FORCE_MISMATCH of CTRL, a quasi-static control that the core takes through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset enters its own domain through a three-flop synchronizer, assertion and release alike"
