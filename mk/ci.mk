# CONTINUOUS INTEGRATION
# The landing check: the unit checks below, bench, design, mutants and (since the RTL freeze)
# coverage on the RTL, the flow through global placement with its floorplan check, and the early
# sign-off on the placed database.

SIGNOFF_CONFIG := signoff/ddic.toml
CI_ONLY ?= lock,design,bench,mutants,coverage,faults

.PHONY: ci ci-signoff ci-early ci-units

ci: ci-units ci-signoff ci-flow ci-early

# The model's own tests, the packet unit bench, the damaged-header cases and the memory BIST case
# with stuck cells on the chip bench (with their bad inputs), and the bad input of the TopMetal2
# wide-line space check
ci-units:
	$(MAKE) model-test
	$(MAKE) -C tests/unit/link pkt
	$(MAKE) damaged-headers
	$(MAKE) bist-fault bist-fault-fails
	$(MAKE) tm2-wide-space-fails

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_ONLY)

ci-early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early build/ddic/place.odb

# LAYOUT PICTURES
# The committed pictures are the placement and routed images scaled down (ImageMagick).
.PHONY: picture picture-final
picture: build/ddic/place.odb
	command -v convert > /dev/null || (apt-get update && apt-get install -y imagemagick)
	convert build/ddic/place.png -resize 900x900 runs/place.png

picture-final: build/ddic/final.odb
	command -v convert > /dev/null || (apt-get update && apt-get install -y imagemagick)
	convert build/ddic/final.png -resize 900x900 runs/final.png
