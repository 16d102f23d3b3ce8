# Sign-off configuration of popa_fdp; the limits are the specification's
include = "signoff/popa_fdp.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# The kit's own views; the flow platform's copy of the 256x64 Liberty limits DOUT to 0.064 fF
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/popa_fdp.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/popa_fdp.shift.sdc"]

# Scan chains and their ports come in with the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces flops with scan flops and stitches eight chains after synthesis"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "cmd_rst_n"]
modes = ["func"]
reason = "both resets are released through reset_sync in their own domain"

# Command bridge handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.req", "u_bridge.ack", "u_bridge.core_ready"]
reason = "four-phase handshake levels, each held until the other side answers through its own sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.held_write", "u_bridge.held_addr", "u_bridge.held_wdata"]
to = ["u_bridge.acc_write", "u_bridge.acc_addr", "u_bridge.acc_wdata"]
reason = "held in the link domain while the request is high; the core side loads them on the request from u_req_sync"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.core_status", "u_bridge.core_rdata"]
to = ["u_bridge.link_status", "u_bridge.link_rdata"]
reason = "held in the core domain while the acknowledge is high; the link side loads them on the acknowledge from u_ack_sync"

# Bench runs beyond the twelve that one bench may hold: the interface outcomes of doc/interface.rst
[[extra_bench]]
top = "popa_fdp_tb"
files = ["tb/popa_fdp_tb.sv"]
plusargs = ["+test=control"]

[[extra_bench]]
top = "popa_fdp_tb"
files = ["tb/popa_fdp_tb.sv"]
plusargs = ["+test=meetings"]

# The one run that reaches inside the design: its probe inverts bits of words in the accumulation SRAM models
[[extra_bench]]
top = "popa_fdp_tb"
files = ["tb/popa_fdp_tb.sv", "tb/accum_faults.sv"]
plusargs = ["+test=ecc_queue"]

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Committed hand-off views: 'make views' builds them from the final database and 'make handoff'
# copies them into views/
[[rebuilt]]
committed = "views/popa_fdp.lef"
built = "build/flow/views/popa_fdp.lef"

[[rebuilt]]
committed = "views/popa_fdp_slow_1p08V_125C.lib"
built = "build/flow/views/popa_fdp_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/popa_fdp_fast_1p32V_m40C.lib"
built = "build/flow/views/popa_fdp_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "views/popa_fdp_pin_order.txt"
built = "build/flow/views/popa_fdp_pin_order.txt"
