# Implementation shared by both speed grades: files, macros, scan, crossings
design = "design.json"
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

# Inputs that the specification leaves unread
[[allow]]
what = "unread_input"
names = ["apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "ERR_CLEAR uses bit 0 and CTRL bits 0 and 1 only, and no other register is writable"

[[allow]]
what = "unread_input"
names = ["lk_data[28]", "lk_data[29]", "lk_data[30]", "lk_data[31]", "lk_data[60]", "lk_data[61]", "lk_data[62]", "lk_data[63]"]
reason = "reserved bits of both lookup fields, written as zero and ignored"
