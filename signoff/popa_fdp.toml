# Sign-off configuration of popa_fdp; the limits are the specification's
include = "signoff/popa_fdp.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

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

# The command link is the only asynchronous interface
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "cmd_rst_n"]
modes = ["func"]
reason = "both resets are released through reset_sync in their own domain"

[power]
workload = "test=workload"
