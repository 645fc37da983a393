# =============================================================================
# jota_cpc.toml
# Sign-off configuration of the jota_cpc level
# =============================================================================

include = "signoff/jota_cpc.limits.toml"
design  = "design.json"
patience = 3

[vars]
layout = "pnr"

[files]
synth = "build/synth/jota_cpc.v"
def   = "build/$layout/final.def"
gds   = "build/$layout/final.gds"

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

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_cdc.request_toggle", "u_reg_cdc.acknowledge_toggle", "u_reg_cdc.core_half_active",
          "u_reg_cdc.fabric_half_active", "u_reg_cdc.error_valid", "u_core_reset.sync_rest[1]"]
reason = "handshake toggles, domain-active levels and the error flag cross by two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_cdc.request_write", "u_reg_cdc.request_index", "u_reg_cdc.request_wdata"]
reason = "request held in the fabric domain until acknowledged, taken when the synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_cdc.response_data"]
reason = "response held in the core domain until the next request, taken when the synchronized acknowledge toggle matches"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ transfers are served alike, so only bit 1 of HTRANS is read"

[[allow]]
what   = "unread_input"
names  = ["host_snp_op[0]"]
reason = "SNP_INV and SNP_SHR are answered alike, so only bit 1, which marks an undefined code, is read"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
[power]
mode     = "func"
workload = "test=workload"
# The parent's bumps land on the M9 straps about 43 um apart across and 50 um
# apart along them, each rail on every second strap of its own, the two rails
# offset by half a pitch along the straps.
sources.VDD = [
    ["M9", 24.68, 24.0], ["M9", 67.88, 24.0], ["M9", 111.08, 24.0], ["M9", 154.28, 24.0],
    ["M9", 24.68, 74.0], ["M9", 67.88, 74.0], ["M9", 111.08, 74.0], ["M9", 154.28, 74.0],
    ["M9", 24.68, 124.0], ["M9", 67.88, 124.0], ["M9", 111.08, 124.0], ["M9", 154.28, 124.0],
    ["M9", 24.68, 174.0], ["M9", 67.88, 174.0], ["M9", 111.08, 174.0], ["M9", 154.28, 174.0],
    ["M9", 24.68, 224.0], ["M9", 67.88, 224.0], ["M9", 111.08, 224.0], ["M9", 154.28, 224.0],
    ["M9", 24.68, 274.0], ["M9", 67.88, 274.0], ["M9", 111.08, 274.0], ["M9", 154.28, 274.0],
]
sources.VSS = [
    ["M9", 48.88, 49.0], ["M9", 92.08, 49.0], ["M9", 135.28, 49.0], ["M9", 178.48, 49.0],
    ["M9", 48.88, 99.0], ["M9", 92.08, 99.0], ["M9", 135.28, 99.0], ["M9", 178.48, 99.0],
    ["M9", 48.88, 149.0], ["M9", 92.08, 149.0], ["M9", 135.28, 149.0], ["M9", 178.48, 149.0],
    ["M9", 48.88, 199.0], ["M9", 92.08, 199.0], ["M9", 135.28, 199.0], ["M9", 178.48, 199.0],
    ["M9", 48.88, 249.0], ["M9", 92.08, 249.0], ["M9", 135.28, 249.0], ["M9", 178.48, 249.0],
]
