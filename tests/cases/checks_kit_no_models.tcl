# =============================================================================
# checks_kit_no_models.tcl
# Kit set-up whose platform has no cell models
# =============================================================================
# expect: is missing

set kit(platform) /nonexistent/platform
