# The whole sign-off, outside CI: both levels rebuilt to GDS with their hand-off views, the sign-off
# command at each level, the tile first because the top's run asks for the tile's pass, and the checks
# that the command does not make, on the routed netlists and databases. Release 1.2's change of the
# routed top and release 1.3's changes of the routed tile and top follow, each with its own sign-off
# configuration and the same checks on the changed layouts.
SIGNOFF_OUT = $(BUILD)/signoff
SIGNOFF_FLAGS = -j $(SIGNOFF_CORES)
SIGNOFF_PARTS = signoff-build signoff-tile signoff-top own-checks signoff-build-eco signoff-eco eco-own-checks \
  signoff-build-spare signoff-tile-spare signoff-spare spare-own-checks
# activity is no check: it simulates the routed netlists for the power check that follows it
OWN_CHECKS = scan-shift-tile scan-shift-top flat-timing clock-skew shares tile-utilization bump-sources \
  sram-enables reset-four-state activity power-ratios floorplan-check-top route-check-top
ROUTED = SCAN_STAGE=6_final CHECK_TOP_STAGE=6_final SIM_STAGE=routed

.PHONY: signoff $(SIGNOFF_PARTS) capture-checks

# every part runs, and the run fails at the end if any part failed
signoff:
	@failed=""; \
	for part in $(SIGNOFF_PARTS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$part; then result=passed; else result=failed; failed="$$failed $$part"; fi; \
	  echo "$$part $$result in $$(( $$(date +%s) - start )) s"; \
	  if [ $$part = signoff-build ] && [ -n "$$failed" ]; then break; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "sign-off failed:$$failed"; exit 1; fi; \
	echo "sign-off: every part passed"

signoff-build:
	$(MAKE) --no-print-directory tile tile-views
	$(MAKE) --no-print-directory synth-top
	$(MAKE) --no-print-directory top top-views

signoff-tile:
	$(SIGNOFF) run signoff/scr_tile.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/scr_tile

signoff-top:
	$(SIGNOFF) run signoff/tuberose_scr.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/tuberose_scr

signoff-build-eco:
	$(MAKE) --no-print-directory eco-sources eco-synth
	$(MAKE) --no-print-directory eco-top eco-picture eco-frozen-list

# the change is what the chip takes next, so it is judged by the release bars
signoff-eco:
	$(SIGNOFF) run signoff/tuberose_scr_eco.toml --release $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/tuberose_scr_eco

signoff-build-spare:
	$(MAKE) --no-print-directory spare-sources spare-synth
	$(MAKE) --no-print-directory spare-tile spare-tile-views
	$(MAKE) --no-print-directory spare-top spare-pictures spare-frozen-list

# release 1.3 is what the chip takes next, so both its levels are judged by the release bars
signoff-tile-spare:
	$(SIGNOFF) run signoff/scr_tile_spare.toml --release $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/scr_tile_spare

signoff-spare:
	$(SIGNOFF) run signoff/tuberose_scr_spare.toml --release $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/tuberose_scr_spare

# each own check runs even when an earlier one fails
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $(ROUTED) $$check; then echo "$$check passed"; \
	  else echo "$$check failed"; failed="$$failed $$check"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi

# Capture between shifts on both routed tops, after make signoff, which leaves it out because capture is no
# mode of the specification. Both tops miss hold at one endpoint (record Release 1.2 rebuilt, and capture
# timing), so this fails until the top changes.
capture-checks:
	@failed=""; \
	$(MAKE) --no-print-directory $(ROUTED) capture-timing || failed="$$failed release-1.1"; \
	$(MAKE) --no-print-directory eco-check-capture-timing || failed="$$failed release-1.2"; \
	if [ -n "$$failed" ]; then echo "capture timing failed:$$failed"; exit 1; fi; \
	echo "capture timing passed on both tops"
