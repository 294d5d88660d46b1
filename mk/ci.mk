# CONTINUOUS INTEGRATION
# The landing check: bench and design on the RTL, the flow through global
# placement with its floorplan check, and the early sign-off on the placed database.

SIGNOFF_CONFIG := signoff/ddic.toml
CI_ONLY ?= lock,design,bench,mutants

.PHONY: ci ci-signoff ci-early

ci: ci-signoff ci-flow ci-early

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_ONLY)

ci-early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early build/ddic/place.odb
