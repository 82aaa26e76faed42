# ----------------------------------------------------------------------------
# Makefile
# Build, test and sign-off targets
# ----------------------------------------------------------------------------

include tools/tools.mk
-include mk/*.mk

# ============================================================================
# Integration
# ============================================================================

.PHONY: ci
ci:
	bash scripts/ci.sh

# Furthest stage that each level reaches in CI. The top goes through its
# detailed route; the repair on the routed layout, fill and GDS follow in
# gds-top. The top's detailed route runs on eight threads, since nothing
# runs beside it by then (the flow's runs at four threads repeated the
# placement, tree, global route and route counts of eight, record
# top-first-pass-2026-12-24).
.PHONY: ci-flow-slice ci-flow-top
ci-flow-slice: abstract-slice gds-slice views-slice
ci-flow-top: place-top timing-top cts-top grt-top
	$(MAKE) -s FLOW_THREADS=8 route-top

# ============================================================================
# Sign-off
# ============================================================================

# Both levels from the sources to GDS, then the sign-off command on the slice
# and the top, then the project's own checks.
.PHONY: signoff
signoff: gds-slice views-slice gds-top
	signoff run signoff/mkc_slice.toml -j 4
	signoff run signoff/mkc_top.toml -j 4
	$(MAKE) checks
