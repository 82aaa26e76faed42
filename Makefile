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

# Furthest stage that each level reaches today
.PHONY: ci-flow-slice ci-flow-top
ci-flow-slice: abstract-slice
ci-flow-top: place-top timing-top
