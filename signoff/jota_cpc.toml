# =============================================================================
# jota_cpc.toml
# Sign-off configuration of the jota_cpc level
# =============================================================================

include  = "signoff/jota_cpc.base.toml"
patience = 3
