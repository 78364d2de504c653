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

# Functional edit of release 1.1's routed and signed-off top: the registers whose next state changed and
# their cones, then the edit, repair and routing as stages of their own, then the flow's fill and final
# steps. The start is release 1.1's final database, which make builds from rtl/ as before.
ECO_START = $(TOP_RESULTS)/6_final.odb
ECO_TOP = $(BUILD)/tuberose_scr_eco
ECO_RESULTS = $(ECO_TOP)/results
ECO_REPORTS = $(ECO_TOP)/reports
$(eval $(call content_hashes,$(ECO_TOP)/hash))
eco_top_hashes = $(foreach file,$(1),$(ECO_TOP)/hash/$(file).sha)
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(ORFS_TOOLS) \
  DESIGN_CONFIG=$(CURDIR)/flow/tuberose_scr/config.mk WORK_HOME=$(CURDIR)/$(ECO_TOP) \
  RESULTS_DIR=$(CURDIR)/$(ECO_RESULTS) LOG_DIR=$(CURDIR)/$(ECO_TOP)/logs \
  REPORTS_DIR=$(CURDIR)/$(ECO_REPORTS) OBJECTS_DIR=$(CURDIR)/$(ECO_TOP)/objects \
  TILE_VIEW_DIR=$(CURDIR)/$(TILE_VIEWS)

.PHONY: eco-cones eco-edit eco-route eco-top
eco-cones: $(ECO)/cones.tcl
eco-edit: $(ECO_RESULTS)/7_1_edit.odb
eco-route: $(ECO_RESULTS)/7_3_route.odb
eco-top: $(addprefix $(ECO_RESULTS)/6_final.,odb def v spef gds)

$(ECO)/cones.tcl: $(call eco_hashes,$(TOP_SYNTH)/tuberose_scr.v $(ECO_SYNTH)/tuberose_scr.v scripts/eco_cones.py)
	python3 scripts/eco_cones.py --old $(TOP_SYNTH)/tuberose_scr.v --new $(ECO_SYNTH)/tuberose_scr.v \
	  --liberty $(TOP_SYNTH_LIBERTY) --cells $(call liberty,SS) --tcl $@.tmp --report $(ECO)/cones.txt
	mv $@.tmp $@

# the band zones' worst cuts in release 1.1's route check, which new nets should not cross
ECO_ROUTE_CHECK = $(TOP)/reports/route_check_zones.txt
ECO_ZONES = state_west state_east chunk
eco_zone_cuts = $$(awk '$(foreach zone,$(ECO_ZONES),$$1 == "$(zone)" ||) 0 { print $$4 }' $(ECO_ROUTE_CHECK))

$(ECO_RESULTS)/7_1_edit.odb: $(call eco_top_hashes,$(ECO_START) $(ECO)/cones.tcl $(ECO_ROUTE_CHECK) \
  flow/tuberose_scr/eco_edit.tcl)
	@mkdir -p $(@D) $(ECO_REPORTS) $(ECO_TOP)/logs
	cuts="$(eco_zone_cuts)"; test $$(echo $$cuts | wc -w) -eq $(words $(ECO_ZONES))
	ECO_START_DB=$(ECO_START) ECO_CONES=$(ECO)/cones.tcl ECO_REPORT=$(ECO_REPORTS)/7_1_edit.txt \
	  ECO_ZONE_CUTS="$(eco_zone_cuts)" \
	  ECO_TOUCHED=$(ECO_RESULTS)/7_1_edit.nets ECO_NEW_CELLS=$(ECO_RESULTS)/7_1_edit.cells ECO_OUT_DB=$@ \
	  $(layout_script) flow/tuberose_scr/eco_edit.tcl > $(ECO_TOP)/logs/7_1_edit.log 2>&1 \
	  || { tail -5 $(ECO_TOP)/logs/7_1_edit.log; rm -f $@; false; }

$(ECO_RESULTS)/7_3_route.odb: $(call eco_top_hashes,$(ECO_RESULTS)/7_1_edit.odb $(TOP_ROUTE_SETTINGS) $(TOP_FUNC_SDC) \
  $(TOP_TILE) flow/tuberose_scr/eco_route.tcl)
	cp $(TOP_RESULTS)/5_route.sdc $(ECO_RESULTS)/7_0_start.sdc
	ECO_TOUCHED=$(CURDIR)/$(ECO_RESULTS)/7_1_edit.nets ECO_NEW_CELLS=$(CURDIR)/$(ECO_RESULTS)/7_1_edit.cells \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tuberose_scr/eco_route.tcl RUN_LOG_NAME_STEM=7_3_route

# the flow's fill and final steps take the routed edit as their routed design
$(ECO_RESULTS)/6_1_fill.odb: $(call eco_top_hashes,$(ECO_RESULTS)/7_3_route.odb $(TOP_ROUTE_SETTINGS))
	cp $(ECO_RESULTS)/7_3_route.odb $(ECO_RESULTS)/5_route.odb
	cp $(ECO_RESULTS)/7_0_start.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc

$(ECO_RESULTS)/6_final.odb: $(call eco_top_hashes,$(ECO_RESULTS)/6_1_fill.odb $(TOP_ROUTE_SETTINGS) \
  $(TILE_RESULTS)/6_final.gds)
	$(ECO_ORFS) TILE_GDS=$(CURDIR)/$(TILE_RESULTS)/6_final.gds do-6_report do-gds
$(addprefix $(ECO_RESULTS)/6_final.,def v spef gds): $(ECO_RESULTS)/6_final.odb
	test -s $@


# picture of the routed top with the change's cells picked out
.PHONY: eco-picture eco-frozen-list
eco-picture: $(ECO_TOP)/tuberose_scr_eco.png

$(ECO_TOP)/tuberose_scr_eco.png: $(call eco_top_hashes,$(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/7_3_route.cells \
  flow/tuberose_scr/eco_picture.tcl)
	LAYOUT_DEF=$(ECO_RESULTS)/6_final.def ECO_CELLS=$(ECO_RESULTS)/7_3_route.cells PICTURE=$(CURDIR)/$@ \
	  CELL_LEF="$(CELL_LEF) $(TOP_MACRO_LEFS)" QT_QPA_PLATFORM=offscreen openroad -no_splash -exit \
	  flow/tuberose_scr/eco_picture.tcl

# the swept cells that the change's sign-off configuration lists are those of this build
eco-frozen-list: $(ECO_REPORTS)/7_1_edit.txt
	python3 scripts/eco_frozen_except.py --report $< --config signoff/tuberose_scr_eco.toml --check
$(ECO_REPORTS)/7_1_edit.txt: $(ECO_RESULTS)/7_1_edit.odb
	test -s $@

# worst slack at the registers that the change touched and at its new ones, on both final layouts
.PHONY: eco-paths
ECO_PATH_GROUPS = winner u_select.winner* read_data u_ahb_regs.ahb_hrdata* changed u_ahb_regs.changed* \
  seed_register u_ahb_regs.seed_* write_decode u_ahb_regs.write_* hold_register u_ahb_regs.snap_config* \
  snapshot u_snapshot.* banks u_chunk_control.bank_*
eco-paths: $(ECO_REPORTS)/paths_release.txt $(ECO_REPORTS)/paths_eco.txt

$(ECO_REPORTS)/paths_%.txt: flow/tuberose_scr/eco_paths.tcl
	@mkdir -p $(@D) $(ECO_TOP)/paths_$*/logs $(ECO_TOP)/paths_$*/objects
	ECO_PATHS_REPORT=$(CURDIR)/$@ ECO_PATH_GROUPS="$(ECO_PATH_GROUPS)" \
	  $(ECO_ORFS) RESULTS_DIR=$(CURDIR)/$(if $(filter release,$*),$(TOP_RESULTS),$(ECO_RESULTS)) \
	  LOG_DIR=$(CURDIR)/$(ECO_TOP)/paths_$*/logs OBJECTS_DIR=$(CURDIR)/$(ECO_TOP)/paths_$*/objects \
	  run RUN_SCRIPT=$(CURDIR)/flow/tuberose_scr/eco_paths.tcl RUN_LOG_NAME_STEM=paths
	test -s $@
$(ECO_REPORTS)/paths_release.txt: $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef
$(ECO_REPORTS)/paths_eco.txt: $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef

include flow/checks/eco_checks.mk
