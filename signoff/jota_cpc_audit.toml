# =============================================================================
# jota_cpc_audit.toml
# Constraint audit of the jota_cpc level with a longer time-out
# =============================================================================

# The audit traces every port bit of the routed netlist alone and needs
# about 5.5 hours in func mode on a quiet machine, so it runs on its own with
# eight hours before its time-out, once a release (signoff/pending):
#   signoff run signoff/jota_cpc_audit.toml --only clocks,sdc,constrained,exceptions --out DIR
include  = "signoff/jota_cpc.base.toml"
patience = 8
