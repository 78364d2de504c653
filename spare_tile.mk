# release 1.3: spare cells in release 1.1's routed tile, as a base-layer change
SPARE_TILE = $(BUILD)/scr_tile_spare
SPARE_TILE_RESULTS = $(SPARE_TILE)/results
SPARE_TILE_REPORTS = $(SPARE_TILE)/reports
SPARE_TILE_VIEWS = $(SPARE_TILE)/views
SPARE_TILE_START = $(TILE_RESULTS)/6_final.odb
$(eval $(call content_hashes,$(SPARE_TILE)/hash))
spare_tile_hashes = $(foreach file,$(1),$(SPARE_TILE)/hash/$(file).sha)
SPARE_TILE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(ORFS_TOOLS) NUM_CORES=$(SIDE_THREADS) \
  DESIGN_CONFIG=$(CURDIR)/flow/scr_tile/config.mk WORK_HOME=$(CURDIR)/$(SPARE_TILE) \
  RESULTS_DIR=$(CURDIR)/$(SPARE_TILE_RESULTS) LOG_DIR=$(CURDIR)/$(SPARE_TILE)/logs \
  REPORTS_DIR=$(CURDIR)/$(SPARE_TILE_REPORTS) OBJECTS_DIR=$(CURDIR)/$(SPARE_TILE)/objects

# Spares within 15 um of every register. The buffer that feeds a cluster's gate may stand up to 10 um
# from the cluster's point, beside the leaf whose registers its input moves least.
SPARE_REACH = 15
SPARE_GATE_SPAN = 10
SPARE_CLOCK_RULES = leaf
SPARE_FREE_PORTS = scan_*
SPARE_KEEP_REGISTERS =
SPARE_TIE_LOADS = 15
SPARE_ARRIVAL_LIMIT = 2
spare_tile_settings = SPARE_REACH=$(SPARE_REACH) SPARE_GATE_SPAN=$(SPARE_GATE_SPAN) \
  SPARE_CLOCK_RULES='$(SPARE_CLOCK_RULES)' SPARE_FREE_PORTS='$(SPARE_FREE_PORTS)' \
  SPARE_KEEP_REGISTERS='$(SPARE_KEEP_REGISTERS)' SPARE_TIE_LOADS=$(SPARE_TIE_LOADS) \
  SPARE_ARRIVAL_LIMIT=$(SPARE_ARRIVAL_LIMIT)

.PHONY: spare-tile spare-tile-views
spare-tile: $(addprefix $(SPARE_TILE_RESULTS)/6_final.,odb def v spef gds) $(SPARE_TILE_REPORTS)/clock_change.txt
spare-tile-views: $(SPARE_TILE_VIEWS)/scr_tile.lef $(foreach corner,$(TILE_VIEW_CORNERS),$(SPARE_TILE_VIEWS)/scr_tile_$(corner).lib)

# stages of the change, timed like the flow's steps
$(SPARE_TILE_RESULTS)/7_1_edit.odb: $(call spare_tile_hashes,$(SPARE_TILE_START) $(TILE_RESULTS)/6_final.sdc $(TILE_CTS_SETTINGS) \
  flow/spare_cells.tcl flow/scr_tile/spare_edit.tcl spare_tile.mk)
	@mkdir -p $(@D) $(SPARE_TILE)/logs
	rm -f $@ $(SPARE_TILE_RESULTS)/7_1_edit-failed.odb
	cp $(SPARE_TILE_START) $(SPARE_TILE_RESULTS)/7_0_start.odb
	cp $(TILE_RESULTS)/6_final.sdc $(SPARE_TILE_RESULTS)/7_0_start.sdc
	$(spare_tile_settings) /usr/bin/time -f '$(step_time)' -a -o $(SPARE_TILE)/logs/7_1_edit.log \
	  $(SPARE_TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scr_tile/spare_edit.tcl RUN_LOG_NAME_STEM=7_1_edit

$(SPARE_TILE_RESULTS)/7_2_route.odb: $(call spare_tile_hashes,$(SPARE_TILE_RESULTS)/7_1_edit.odb $(TILE_CTS_SETTINGS) \
  flow/scr_tile/spare_route.tcl)
	rm -f $@ $(SPARE_TILE_RESULTS)/7_2_route-failed.odb
	/usr/bin/time -f '$(step_time)' -a -o $(SPARE_TILE)/logs/7_2_route.log \
	  $(SPARE_TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scr_tile/spare_route.tcl RUN_LOG_NAME_STEM=7_2_route

$(SPARE_TILE_RESULTS)/7_3_fill.odb: $(call spare_tile_hashes,$(SPARE_TILE_RESULTS)/7_2_route.odb $(TILE_CTS_SETTINGS) \
  flow/scr_tile/spare_fill.tcl)
	rm -f $@
	/usr/bin/time -f '$(step_time)' -a -o $(SPARE_TILE)/logs/7_3_fill.log \
	  $(SPARE_TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scr_tile/spare_fill.tcl RUN_LOG_NAME_STEM=7_3_fill

# the flow's fill and final steps take the filled change as their routed design
$(SPARE_TILE_RESULTS)/6_1_fill.odb: $(call spare_tile_hashes,$(SPARE_TILE_RESULTS)/7_3_fill.odb $(TILE_CTS_SETTINGS))
	cp $(SPARE_TILE_RESULTS)/7_3_fill.odb $(SPARE_TILE_RESULTS)/5_route.odb
	cp $(SPARE_TILE_RESULTS)/7_0_start.sdc $(SPARE_TILE_RESULTS)/5_route.sdc
	$(SPARE_TILE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc

$(SPARE_TILE_RESULTS)/6_final.odb: $(call spare_tile_hashes,$(SPARE_TILE_RESULTS)/6_1_fill.odb $(TILE_CTS_SETTINGS))
	$(SPARE_TILE_ORFS) do-6_report do-gds
$(addprefix $(SPARE_TILE_RESULTS)/6_final.,def v spef gds): $(SPARE_TILE_RESULTS)/6_final.odb
	test -s $@

# Every register's clock arrival on the final extraction against release 1.1's; the comparison fails
# over the limit, and its report then stays in the clock folder. Release 1.1's results are only read.
SPARE_TILE_CLOCK = $(SPARE_TILE)/clock
spare_tile_clock_run = $(SPARE_TILE_ORFS) LOG_DIR=$(CURDIR)/$(SPARE_TILE_CLOCK)/logs OBJECTS_DIR=$(CURDIR)/$(SPARE_TILE_CLOCK)/objects \
  REPORTS_DIR=$(CURDIR)/$(SPARE_TILE_CLOCK)/reports run RUN_SCRIPT=$(CURDIR)/flow/spare_clock.tcl

$(SPARE_TILE_CLOCK)/release.arrivals: $(call spare_tile_hashes,$(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.spef \
  flow/spare_cells.tcl flow/spare_clock.tcl)
	@mkdir -p $(@D)
	SPARE_ARRIVALS=$(CURDIR)/$@ $(spare_tile_clock_run) RESULTS_DIR=$(CURDIR)/$(TILE_RESULTS) RUN_LOG_NAME_STEM=release

$(SPARE_TILE_REPORTS)/clock_change.txt: $(SPARE_TILE_CLOCK)/release.arrivals $(call spare_tile_hashes,$(SPARE_TILE_RESULTS)/6_final.odb \
  $(SPARE_TILE_RESULTS)/6_final.spef flow/spare_cells.tcl flow/spare_clock.tcl spare_tile.mk)
	SPARE_ARRIVALS=$(CURDIR)/$(SPARE_TILE_CLOCK)/spare.arrivals SPARE_ARRIVALS_REFERENCE=$(CURDIR)/$< \
	  SPARE_CLOCK_REPORT=$(CURDIR)/$(SPARE_TILE_CLOCK)/clock_change.txt SPARE_ARRIVAL_LIMIT=$(SPARE_ARRIVAL_LIMIT) \
	  $(spare_tile_clock_run) RUN_LOG_NAME_STEM=spare
	cp $(SPARE_TILE_CLOCK)/clock_change.txt $@

# views for the top, one corner a session, made as release 1.1's
$(SPARE_TILE_VIEWS)/scr_tile.sdc: $(call spare_tile_hashes,$(TILE_FUNC_SDC))
	@mkdir -p $(@D)
	sed -e '/^source constraints\/scr_tile.sdc$$/{r constraints/scr_tile.sdc' -e 'd}' constraints/scr_tile.func.sdc \
	  | grep -v '^set_driving_cell ' > $@
	grep -q '^create_clock ' $@
	! grep -q 'set_driving_cell' $@

$(SPARE_TILE_VIEWS)/scr_tile_%.lib: $(call spare_tile_hashes,$(SPARE_TILE_RESULTS)/6_final.odb $(SPARE_TILE_RESULTS)/6_final.spef \
  $(SPARE_TILE_VIEWS)/scr_tile.sdc flow/scr_tile/views.tcl flow/scan_free.tcl)
	LAYOUT_DB=$(SPARE_TILE_RESULTS)/6_final.odb VIEW_SPEF=$(SPARE_TILE_RESULTS)/6_final.spef VIEW_SDC=$(SPARE_TILE_VIEWS)/scr_tile.sdc \
	  VIEW_CLOCK_TREE=1 VIEW_CORNER=$* VIEW_LIBERTY="$(view_liberty_$*)" VIEW_LIB=$@ \
	  PLATFORM_DIR=$(ASAP7_DIR) $(layout_script) flow/scr_tile/views.tcl > $(SPARE_TILE_VIEWS)/scr_tile_$*.log
	test -s $@

$(SPARE_TILE_VIEWS)/scr_tile.lef: $(call spare_tile_hashes,$(SPARE_TILE_RESULTS)/6_final.odb flow/scr_tile/abstract.tcl)
	@mkdir -p $(@D)
	LAYOUT_DB=$(SPARE_TILE_RESULTS)/6_final.odb VIEW_LEF=$@ \
	  $(layout_script) flow/scr_tile/abstract.tcl > $(SPARE_TILE_VIEWS)/scr_tile_lef.log
