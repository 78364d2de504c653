# release 1.3's sources: release 1.2's patched sources with the reset controller's capture fix on top
SPARE_RTL = $(BUILD)/spare
SPARE_SRC = $(SPARE_RTL)/src
SPARE_PATCHES = $(sort $(wildcard eco/release-1.3/*.patch))
$(eval $(call content_hashes,$(SPARE_RTL)/hash))
spare_rtl_hashes = $(foreach file,$(1),$(SPARE_RTL)/hash/$(file).sha)

.PHONY: spare-sources spare-synth
spare-sources: $(SPARE_SRC)/applied

$(SPARE_SRC)/applied: $(call spare_rtl_hashes,$(ECO_BASE_FILES) $(ECO_PATCHES) $(SPARE_PATCHES)) | $(ECO_SRC)/applied
	rm -rf $(SPARE_SRC)
	mkdir -p $(SPARE_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(SPARE_SRC)/
	for patch in $(SPARE_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(SPARE_SRC) -p1 --batch --forward --no-backup-if-mismatch < $$patch; \
	done
	find $(SPARE_SRC) -name '*.rej' -o -name '*.orig' | { ! grep .; }
	printf '%s\n' $(ECO_PATCHES) $(SPARE_PATCHES) > $@

# synthesis of the patched top with release 1.2's settings and release 1.1's tile views, so that the two
# netlists differ by the patch alone
SPARE_SYNTH = $(SPARE_RTL)/synth
SPARE_TOP_RTL = $(patsubst rtl/%,$(SPARE_SRC)/rtl/%,$(TOP_RTL))
spare-synth: $(SPARE_SYNTH)/tuberose_scr.v

$(SPARE_SYNTH)/tuberose_scr.v: $(SPARE_SRC)/applied $(call spare_rtl_hashes,$(TOP_SYNTH_SDC) flow/common.mk tools/tools.mk \
  tools/synth.tcl $(TILE_VIEWS)/scr_tile_slow.lib $(TILE_VIEWS)/scr_tile.lef)
	@echo "synthesis: tuberose_scr of release 1.3, log in $(SPARE_SYNTH)/synth.log"
	@export SLOW_LIBERTY="$(TOP_SYNTH_LIBERTY)" CELL_LEF="$(TOP_SYNTH_LEF)"; \
	  $(call synthesize,tuberose_scr,$(SPARE_SYNTH),constraints/tuberose_scr.func.sdc,$(SPARE_TOP_RTL))

# release 1.3 at the top: capture fix, restitch and spare cells on release 1.2's routed top, timed with the
# spare tile's views
SPARE_TOP = $(BUILD)/tuberose_scr_spare
SPARE_TOP_RESULTS = $(SPARE_TOP)/results
SPARE_TOP_REPORTS = $(SPARE_TOP)/reports
SPARE_TOP_START = $(ECO_RESULTS)/6_final.odb
$(eval $(call content_hashes,$(SPARE_TOP)/hash))
spare_top_hashes = $(foreach file,$(1),$(SPARE_TOP)/hash/$(file).sha)
SPARE_TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(ORFS_TOOLS) \
  DESIGN_CONFIG=$(CURDIR)/flow/tuberose_scr/config.mk WORK_HOME=$(CURDIR)/$(SPARE_TOP) \
  RESULTS_DIR=$(CURDIR)/$(SPARE_TOP_RESULTS) LOG_DIR=$(CURDIR)/$(SPARE_TOP)/logs \
  REPORTS_DIR=$(CURDIR)/$(SPARE_TOP_REPORTS) OBJECTS_DIR=$(CURDIR)/$(SPARE_TOP)/objects \
  TILE_VIEW_DIR=$(CURDIR)/$(SPARE_TILE_VIEWS)
SPARE_TOP_SCRIPTS = flow/tuberose_scr/spare_edit.tcl flow/tuberose_scr/spare_restitch.tcl flow/spare_cells.tcl \
  flow/tuberose_scr/outline.tcl

# Spares within 25 um of every register, and off the leaves of port registers, rst_n's capture endpoints
# included. The top's grid is finer than the reach, because the placer pushes clusters out of crowded
# spots, and a gate's clock buffer may stand up to 100 um off its cluster where no open net is nearer.
SPARE_TOP_SETTINGS = SPARE_REACH=25 SPARE_GRID_REACH=20 SPARE_GATE_SPAN=150 SPARE_CLOCK_RULES='leaf above' SPARE_CLOCK_BUFFER=BUFx4_ASAP7_75t_R \
  SPARE_FREE_PORTS='scan_* test_mode' SPARE_KEEP_REGISTERS= SPARE_TIE_LOADS=15 SPARE_ARRIVAL_LIMIT=2

.PHONY: spare-edit spare-route spare-top
spare-edit: $(SPARE_TOP_RESULTS)/7_1_edit.odb $(SPARE_TOP_REPORTS)/7_1_capture.txt
spare-route: $(SPARE_TOP_RESULTS)/7_3_route.odb
spare-top: $(addprefix $(SPARE_TOP_RESULTS)/6_final.,odb def v spef gds) $(SPARE_TOP_REPORTS)/6_final_capture.txt

$(SPARE_TOP_RESULTS)/7_1_edit.odb: $(call spare_top_hashes,$(SPARE_TOP_START) $(ECO_RESULTS)/7_1_edit.cells \
  $(ECO_ROUTE_CHECK) $(SPARE_TILE_VIEWS)/scr_tile_slow.lib $(SPARE_TILE_VIEWS)/scr_tile_fast.lib $(SPARE_TOP_SCRIPTS) \
  spare_top.mk)
	@mkdir -p $(@D) $(SPARE_TOP_REPORTS) $(SPARE_TOP)/logs
	cuts="$(eco_zone_cuts)"; test $$(echo $$cuts | wc -w) -eq $(words $(ECO_ZONES))
	cp $(SPARE_TOP_START) $(SPARE_TOP_RESULTS)/7_0_start.odb
	cp $(ECO_RESULTS)/7_0_start.sdc $(SPARE_TOP_RESULTS)/7_0_start.sdc
	SPARE_RELEASE_CELLS=$(CURDIR)/$(ECO_RESULTS)/7_1_edit.cells SPARE_SYNC_GATE=OR2x2_ASAP7_75t_SL SPARE_SYNC_BUFFER=BUFx2_ASAP7_75t_SL \
	  SPARE_SYNC_FLOP=SDFHx2_ASAP7_75t_SL \
	  SPARE_BYPASS_DELAY=BUFx2_ASAP7_75t_R \
	  SPARE_ZONE_CUTS="$(eco_zone_cuts)" SPARE_CLOCK_CUTS="$(eco_zone_cuts)" $(SPARE_TOP_SETTINGS) \
	  $(SPARE_TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tuberose_scr/spare_edit.tcl RUN_LOG_NAME_STEM=7_1_edit

# capture hold at the reset's endpoints on the edit, before routing
$(SPARE_TOP_REPORTS)/7_1_capture.txt: $(call spare_top_hashes,$(SPARE_TOP_RESULTS)/7_1_edit.odb constraints/tuberose_scr.capture.sdc \
  $(TOP_SDC) flow/tuberose_scr/spare_capture.tcl)
	CAPTURE_DB=$(CURDIR)/$(SPARE_TOP_RESULTS)/7_1_edit.odb CAPTURE_REPORT=$(CURDIR)/$@ \
	  $(SPARE_TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tuberose_scr/spare_capture.tcl RUN_LOG_NAME_STEM=7_1_capture

# the release's own start, with its extraction, for the record
$(SPARE_TOP_REPORTS)/7_0_capture.txt: $(call spare_top_hashes,$(SPARE_TOP_START) constraints/tuberose_scr.capture.sdc \
  $(TOP_SDC) flow/tuberose_scr/spare_capture.tcl)
	@mkdir -p $(@D) $(SPARE_TOP)/logs
	CAPTURE_DB=$(CURDIR)/$(SPARE_TOP_START) CAPTURE_SPEF=$(CURDIR)/$(ECO_RESULTS)/6_final.spef CAPTURE_MAY_FAIL=1 \
	  CAPTURE_REPORT=$(CURDIR)/$@ $(SPARE_TOP_ORFS) TILE_VIEW_DIR=$(CURDIR)/$(TILE_VIEWS) \
	  run RUN_SCRIPT=$(CURDIR)/flow/tuberose_scr/spare_capture.tcl RUN_LOG_NAME_STEM=7_0_capture

# and the change's final layout
$(SPARE_TOP_REPORTS)/6_final_capture.txt: $(call spare_top_hashes,$(SPARE_TOP_RESULTS)/6_final.odb \
  $(SPARE_TOP_RESULTS)/6_final.spef constraints/tuberose_scr.capture.sdc $(TOP_SDC) flow/tuberose_scr/spare_capture.tcl)
	CAPTURE_DB=$(CURDIR)/$(SPARE_TOP_RESULTS)/6_final.odb CAPTURE_SPEF=$(CURDIR)/$(SPARE_TOP_RESULTS)/6_final.spef \
	  CAPTURE_REPORT=$(CURDIR)/$@ $(SPARE_TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tuberose_scr/spare_capture.tcl \
	  RUN_LOG_NAME_STEM=6_final_capture

# Repair and routing as release 1.2's stage, except that edited clock nets keep their wires. The spare
# cells stay out of its list of new cells, so that repair holds them as it holds every old cell.
$(SPARE_TOP_RESULTS)/7_3_route.odb: $(call spare_top_hashes,$(SPARE_TOP_RESULTS)/7_1_edit.odb $(SPARE_TOP_REPORTS)/7_1_capture.txt \
  $(TOP_ROUTE_SETTINGS) $(TOP_FUNC_SDC) $(SPARE_TILE_VIEWS)/scr_tile.lef $(SPARE_TILE_VIEWS)/scr_tile_slow.lib \
  $(SPARE_TILE_VIEWS)/scr_tile_fast.lib flow/tuberose_scr/spare_route.tcl)
	grep -v '^spare_' $(SPARE_TOP_RESULTS)/7_1_edit.cells > $(SPARE_TOP_RESULTS)/7_1_repair.cells || true
	ECO_TOUCHED=$(CURDIR)/$(SPARE_TOP_RESULTS)/7_1_edit.nets ECO_NEW_CELLS=$(CURDIR)/$(SPARE_TOP_RESULTS)/7_1_repair.cells \
	  $(SPARE_TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tuberose_scr/spare_route.tcl RUN_LOG_NAME_STEM=7_3_route

$(SPARE_TOP_RESULTS)/6_1_fill.odb: $(call spare_top_hashes,$(SPARE_TOP_RESULTS)/7_3_route.odb $(TOP_ROUTE_SETTINGS))
	cp $(SPARE_TOP_RESULTS)/7_3_route.odb $(SPARE_TOP_RESULTS)/5_route.odb
	cp $(SPARE_TOP_RESULTS)/7_0_start.sdc $(SPARE_TOP_RESULTS)/5_route.sdc
	$(SPARE_TOP_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc

$(SPARE_TOP_RESULTS)/6_final.odb: $(call spare_top_hashes,$(SPARE_TOP_RESULTS)/6_1_fill.odb $(TOP_ROUTE_SETTINGS) \
  $(SPARE_TILE_RESULTS)/6_final.gds)
	$(SPARE_TOP_ORFS) TILE_GDS=$(CURDIR)/$(SPARE_TILE_RESULTS)/6_final.gds do-6_report do-gds
$(addprefix $(SPARE_TOP_RESULTS)/6_final.,def v spef gds): $(SPARE_TOP_RESULTS)/6_final.odb
	test -s $@

# every register's clock arrival on the final extraction against release 1.2's
SPARE_TOP_CLOCK = $(SPARE_TOP)/clock
spare_top_clock_run = $(SPARE_TOP_ORFS) LOG_DIR=$(CURDIR)/$(SPARE_TOP_CLOCK)/logs \
  OBJECTS_DIR=$(CURDIR)/$(SPARE_TOP_CLOCK)/objects REPORTS_DIR=$(CURDIR)/$(SPARE_TOP_CLOCK)/reports \
  run RUN_SCRIPT=$(CURDIR)/flow/spare_clock.tcl

$(SPARE_TOP_CLOCK)/release.arrivals: $(call spare_top_hashes,$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef \
  flow/spare_cells.tcl flow/spare_clock.tcl)
	@mkdir -p $(@D)
	SPARE_ARRIVALS=$(CURDIR)/$@ $(spare_top_clock_run) RESULTS_DIR=$(CURDIR)/$(ECO_RESULTS) \
	  TILE_VIEW_DIR=$(CURDIR)/$(TILE_VIEWS) RUN_LOG_NAME_STEM=release

$(SPARE_TOP_REPORTS)/clock_change.txt: $(SPARE_TOP_CLOCK)/release.arrivals $(call spare_top_hashes, \
  $(SPARE_TOP_RESULTS)/6_final.odb $(SPARE_TOP_RESULTS)/6_final.spef flow/spare_cells.tcl flow/spare_clock.tcl)
	SPARE_ARRIVALS=$(CURDIR)/$(SPARE_TOP_CLOCK)/spare.arrivals SPARE_ARRIVALS_REFERENCE=$(CURDIR)/$< \
	  SPARE_CLOCK_REPORT=$(CURDIR)/$(SPARE_TOP_CLOCK)/clock_change.txt SPARE_ARRIVAL_LIMIT=2 \
	  $(spare_top_clock_run) RUN_LOG_NAME_STEM=spare
	cp $(SPARE_TOP_CLOCK)/clock_change.txt $@

# pictures of both levels with the spares and the top's other new cells picked out
.PHONY: spare-pictures spare-frozen-list
spare-pictures: $(SPARE_TOP)/tuberose_scr_spare.png $(SPARE_TILE)/scr_tile_spare.png

$(SPARE_TOP)/tuberose_scr_spare.png: $(call spare_top_hashes,$(SPARE_TOP_RESULTS)/6_final.def \
  $(SPARE_TOP_RESULTS)/7_1_edit.cells $(SPARE_TOP_RESULTS)/7_3_route.cells flow/tuberose_scr/eco_picture.tcl)
	sort -u $(SPARE_TOP_RESULTS)/7_1_edit.cells $(SPARE_TOP_RESULTS)/7_3_route.cells > $(SPARE_TOP)/picture.cells
	LAYOUT_DEF=$(SPARE_TOP_RESULTS)/6_final.def ECO_CELLS=$(SPARE_TOP)/picture.cells PICTURE=$(CURDIR)/$@ \
	  CELL_LEF="$(CELL_LEF) $(TOP_MACRO_LEFS)" QT_QPA_PLATFORM=offscreen openroad -no_splash -exit \
	  flow/tuberose_scr/eco_picture.tcl

$(SPARE_TILE)/scr_tile_spare.png: $(call spare_tile_hashes,$(SPARE_TILE_RESULTS)/6_final.def \
  $(SPARE_TILE_RESULTS)/spare_cells.txt flow/tuberose_scr/eco_picture.tcl)
	awk 'NR > 1 { print $$1 }' $(SPARE_TILE_RESULTS)/spare_cells.txt > $(SPARE_TILE)/picture.cells
	LAYOUT_DEF=$(SPARE_TILE_RESULTS)/6_final.def ECO_CELLS=$(SPARE_TILE)/picture.cells PICTURE=$(CURDIR)/$@ \
	  CELL_LEF="$(CELL_LEF)" QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/tuberose_scr/eco_picture.tcl

# the cells that the edit swept are those that the configuration lists
spare-frozen-list: $(SPARE_TOP_REPORTS)/7_1_edit.txt
	python3 scripts/eco_frozen_except.py --report $< --config signoff/tuberose_scr_spare.toml --check
$(SPARE_TOP_REPORTS)/7_1_edit.txt: $(SPARE_TOP_RESULTS)/7_1_edit.odb
	test -s $@
