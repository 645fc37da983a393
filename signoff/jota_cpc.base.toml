# =============================================================================
# jota_cpc.base.toml
# Sign-off settings shared by the jota_cpc configurations
# =============================================================================

include = "signoff/jota_cpc.limits.toml"
name    = "jota_cpc"
design  = "design.json"

[vars]
layout      = "pnr"
constraints = "constraints"

[files]
synth = "build/synth/jota_cpc.v"
def   = "build/$layout/final.def"
gds   = "build/$layout/final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["$constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["$constraints/shift.sdc"]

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
# Activity is taken within the workload's two traffic windows alone (cycles
# 900 to 36,600, full rate both ways and one cycle past the table depth).
# Averaged over the whole run, the READ-only fill-counter test that follows
# them took the drop from 1.75% to 0.83% on VDD (runs 23 and 25, run 28).
from_ns  = 1000
to_ns    = 41000
# The parent's bumps sit about 43 um apart across the M9 straps and 50 um
# along them, each rail on every sixth strap of its own, the two rails
# offset by half a pitch along the straps. A bump's 16 um pad feeds its strap
# through the parent's vias over 12.8 um, given here as five points.
sources.VDD = [
    ["M9", 24.68, 17.6], ["M9", 24.68, 20.8], ["M9", 24.68, 24.0], ["M9", 24.68, 27.2], ["M9", 24.68, 30.4],
    ["M9", 67.88, 17.6], ["M9", 67.88, 20.8], ["M9", 67.88, 24.0], ["M9", 67.88, 27.2], ["M9", 67.88, 30.4],
    ["M9", 111.08, 17.6], ["M9", 111.08, 20.8], ["M9", 111.08, 24.0], ["M9", 111.08, 27.2], ["M9", 111.08, 30.4],
    ["M9", 154.28, 17.6], ["M9", 154.28, 20.8], ["M9", 154.28, 24.0], ["M9", 154.28, 27.2], ["M9", 154.28, 30.4],
    ["M9", 24.68, 67.6], ["M9", 24.68, 70.8], ["M9", 24.68, 74.0], ["M9", 24.68, 77.2], ["M9", 24.68, 80.4],
    ["M9", 67.88, 67.6], ["M9", 67.88, 70.8], ["M9", 67.88, 74.0], ["M9", 67.88, 77.2], ["M9", 67.88, 80.4],
    ["M9", 111.08, 67.6], ["M9", 111.08, 70.8], ["M9", 111.08, 74.0], ["M9", 111.08, 77.2], ["M9", 111.08, 80.4],
    ["M9", 154.28, 67.6], ["M9", 154.28, 70.8], ["M9", 154.28, 74.0], ["M9", 154.28, 77.2], ["M9", 154.28, 80.4],
    ["M9", 24.68, 117.6], ["M9", 24.68, 120.8], ["M9", 24.68, 124.0], ["M9", 24.68, 127.2], ["M9", 24.68, 130.4],
    ["M9", 67.88, 117.6], ["M9", 67.88, 120.8], ["M9", 67.88, 124.0], ["M9", 67.88, 127.2], ["M9", 67.88, 130.4],
    ["M9", 111.08, 117.6], ["M9", 111.08, 120.8], ["M9", 111.08, 124.0], ["M9", 111.08, 127.2], ["M9", 111.08, 130.4],
    ["M9", 154.28, 117.6], ["M9", 154.28, 120.8], ["M9", 154.28, 124.0], ["M9", 154.28, 127.2], ["M9", 154.28, 130.4],
    ["M9", 24.68, 167.6], ["M9", 24.68, 170.8], ["M9", 24.68, 174.0], ["M9", 24.68, 177.2], ["M9", 24.68, 180.4],
    ["M9", 67.88, 167.6], ["M9", 67.88, 170.8], ["M9", 67.88, 174.0], ["M9", 67.88, 177.2], ["M9", 67.88, 180.4],
    ["M9", 111.08, 167.6], ["M9", 111.08, 170.8], ["M9", 111.08, 174.0], ["M9", 111.08, 177.2], ["M9", 111.08, 180.4],
    ["M9", 154.28, 167.6], ["M9", 154.28, 170.8], ["M9", 154.28, 174.0], ["M9", 154.28, 177.2], ["M9", 154.28, 180.4],
    ["M9", 24.68, 217.6], ["M9", 24.68, 220.8], ["M9", 24.68, 224.0], ["M9", 24.68, 227.2], ["M9", 24.68, 230.4],
    ["M9", 67.88, 217.6], ["M9", 67.88, 220.8], ["M9", 67.88, 224.0], ["M9", 67.88, 227.2], ["M9", 67.88, 230.4],
    ["M9", 111.08, 217.6], ["M9", 111.08, 220.8], ["M9", 111.08, 224.0], ["M9", 111.08, 227.2], ["M9", 111.08, 230.4],
    ["M9", 154.28, 217.6], ["M9", 154.28, 220.8], ["M9", 154.28, 224.0], ["M9", 154.28, 227.2], ["M9", 154.28, 230.4],
    ["M9", 24.68, 267.6], ["M9", 24.68, 270.8], ["M9", 24.68, 274.0], ["M9", 24.68, 277.2], ["M9", 24.68, 280.4],
    ["M9", 67.88, 267.6], ["M9", 67.88, 270.8], ["M9", 67.88, 274.0], ["M9", 67.88, 277.2], ["M9", 67.88, 280.4],
    ["M9", 111.08, 267.6], ["M9", 111.08, 270.8], ["M9", 111.08, 274.0], ["M9", 111.08, 277.2], ["M9", 111.08, 280.4],
    ["M9", 154.28, 267.6], ["M9", 154.28, 270.8], ["M9", 154.28, 274.0], ["M9", 154.28, 277.2], ["M9", 154.28, 280.4],
]
sources.VSS = [
    ["M9", 49.28, 42.6], ["M9", 49.28, 45.8], ["M9", 49.28, 49.0], ["M9", 49.28, 52.2], ["M9", 49.28, 55.4],
    ["M9", 92.48, 42.6], ["M9", 92.48, 45.8], ["M9", 92.48, 49.0], ["M9", 92.48, 52.2], ["M9", 92.48, 55.4],
    ["M9", 135.68, 42.6], ["M9", 135.68, 45.8], ["M9", 135.68, 49.0], ["M9", 135.68, 52.2], ["M9", 135.68, 55.4],
    ["M9", 178.88, 42.6], ["M9", 178.88, 45.8], ["M9", 178.88, 49.0], ["M9", 178.88, 52.2], ["M9", 178.88, 55.4],
    ["M9", 49.28, 92.6], ["M9", 49.28, 95.8], ["M9", 49.28, 99.0], ["M9", 49.28, 102.2], ["M9", 49.28, 105.4],
    ["M9", 92.48, 92.6], ["M9", 92.48, 95.8], ["M9", 92.48, 99.0], ["M9", 92.48, 102.2], ["M9", 92.48, 105.4],
    ["M9", 135.68, 92.6], ["M9", 135.68, 95.8], ["M9", 135.68, 99.0], ["M9", 135.68, 102.2], ["M9", 135.68, 105.4],
    ["M9", 178.88, 92.6], ["M9", 178.88, 95.8], ["M9", 178.88, 99.0], ["M9", 178.88, 102.2], ["M9", 178.88, 105.4],
    ["M9", 49.28, 142.6], ["M9", 49.28, 145.8], ["M9", 49.28, 149.0], ["M9", 49.28, 152.2], ["M9", 49.28, 155.4],
    ["M9", 92.48, 142.6], ["M9", 92.48, 145.8], ["M9", 92.48, 149.0], ["M9", 92.48, 152.2], ["M9", 92.48, 155.4],
    ["M9", 135.68, 142.6], ["M9", 135.68, 145.8], ["M9", 135.68, 149.0], ["M9", 135.68, 152.2], ["M9", 135.68, 155.4],
    ["M9", 178.88, 142.6], ["M9", 178.88, 145.8], ["M9", 178.88, 149.0], ["M9", 178.88, 152.2], ["M9", 178.88, 155.4],
    ["M9", 49.28, 192.6], ["M9", 49.28, 195.8], ["M9", 49.28, 199.0], ["M9", 49.28, 202.2], ["M9", 49.28, 205.4],
    ["M9", 92.48, 192.6], ["M9", 92.48, 195.8], ["M9", 92.48, 199.0], ["M9", 92.48, 202.2], ["M9", 92.48, 205.4],
    ["M9", 135.68, 192.6], ["M9", 135.68, 195.8], ["M9", 135.68, 199.0], ["M9", 135.68, 202.2], ["M9", 135.68, 205.4],
    ["M9", 178.88, 192.6], ["M9", 178.88, 195.8], ["M9", 178.88, 199.0], ["M9", 178.88, 202.2], ["M9", 178.88, 205.4],
    ["M9", 49.28, 242.6], ["M9", 49.28, 245.8], ["M9", 49.28, 249.0], ["M9", 49.28, 252.2], ["M9", 49.28, 255.4],
    ["M9", 92.48, 242.6], ["M9", 92.48, 245.8], ["M9", 92.48, 249.0], ["M9", 92.48, 252.2], ["M9", 92.48, 255.4],
    ["M9", 135.68, 242.6], ["M9", 135.68, 245.8], ["M9", 135.68, 249.0], ["M9", 135.68, 252.2], ["M9", 135.68, 255.4],
    ["M9", 178.88, 242.6], ["M9", 178.88, 245.8], ["M9", 178.88, 249.0], ["M9", 178.88, 252.2], ["M9", 178.88, 255.4],
]
