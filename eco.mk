# release 1.2: the seed override as a functional change of release 1.1's routed top
ECO = $(BUILD)/eco
ECO_SRC = $(ECO)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_BASE_FILES = $(sort $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv tb/*/*.sv))
$(eval $(call content_hashes,$(ECO)/hash))
eco_hashes = $(foreach file,$(1),$(ECO)/hash/$(file).sha)

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/applied

# release 1.1's sources are copied and patched, so that rtl/ and tb/ stay as they are
$(ECO_SRC)/applied: $(call eco_hashes,$(ECO_BASE_FILES) $(ECO_PATCHES))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 --batch --forward --no-backup-if-mismatch < $$patch; \
	done
	find $(ECO_SRC) -name '*.rej' -o -name '*.orig' | { ! grep .; }
	printf '%s\n' $(ECO_PATCHES) > $@

# synthesis of the patched top, with release 1.1's settings and tile views
ECO_SYNTH = $(ECO)/synth
ECO_TOP_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_RTL))

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)/tuberose_scr.v

$(ECO_SYNTH)/tuberose_scr.v: $(ECO_SRC)/applied $(call eco_hashes,$(TOP_SYNTH_SDC) flow/common.mk tools/tools.mk \
  tools/synth.tcl $(TILE_VIEWS)/scr_tile_slow.lib $(TILE_VIEWS)/scr_tile.lef)
	@echo "synthesis: patched tuberose_scr, log in $(ECO_SYNTH)/synth.log"
	@export SLOW_LIBERTY="$(TOP_SYNTH_LIBERTY)" CELL_LEF="$(TOP_SYNTH_LEF)"; \
	  $(call synthesize,tuberose_scr,$(ECO_SYNTH),constraints/tuberose_scr.func.sdc,$(ECO_TOP_RTL))
