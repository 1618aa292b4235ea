include = "signoff/ppmrx.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/ppmrx/synth/ppmrx.v"
def = "build/ppmrx/final/ppmrx.def"
gds = "build/ppmrx/final/ppmrx.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ppmrx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ppmrx_shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# POWER
[power]
workload = "test=workload"
from_ns = "power_start_ns"
to_ns = "power_end_ns"
