# =============================================================================
# jota_cpc.toml
# Sign-off configuration of the jota_cpc level
# =============================================================================

include = "signoff/jota_cpc.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/synth/jota_cpc.v"
def   = "build/pnr/final.def"
gds   = "build/pnr/final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched by the layout flow"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "fabric_rst_n"]
modes  = ["func"]
reason = "each reset pin is synchronized in every domain that uses it"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
[power]
mode     = "func"
workload = "test=workload"
