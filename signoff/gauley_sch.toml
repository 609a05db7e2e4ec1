# ============================================================================
# gauley_sch.toml : sign-off configuration of the flat block
# ============================================================================
include = "signoff/gauley_sch.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/1_2_yosys.v"
odb   = "build/backend/6_final.odb"
gds   = "build/backend/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# Reset pin
[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous reset pin, two-stage synchronizer in u_reset_sync"

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after synthesis and stitched into 16 chains after placement"
