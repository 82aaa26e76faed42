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

# Furthest stage that each level reaches today. The top's global route
# still overflows and misses setup by far (signoff/pending), so its CI flow
# ends at the global route, which it measures without repair.
.PHONY: ci-flow-slice ci-flow-top
ci-flow-slice: abstract-slice gds-slice views-slice
ci-flow-top: place-top timing-top cts-top grt-top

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
