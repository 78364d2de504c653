# top level, from the synthesized netlist through detailed placement and a first global route
# included by the Makefile after the tile's rules, whose views and functions it uses

TOP = $(BUILD)/tuberose_scr
TOP_RESULTS = $(TOP)/results
TOP_NETLIST ?= $(BUILD)/synth/tuberose_scr/tuberose_scr.v
TOP_FUNC_SDC = constraints/tuberose_scr.func.sdc constraints/tuberose_scr.sdc
TOP_SDC = constraints/tuberose_scr.shift.sdc $(TOP_FUNC_SDC)
TOP_TILE = $(TILE_VIEWS)/scr_tile.lef $(TILE_VIEWS)/scr_tile_slow.lib $(TILE_VIEWS)/scr_tile_fast.lib
TOP_MEMORIES = fakeram_256x128 fakeram7_64x256 fakeregfile_128x64
TOP_MACRO_LEFS = $(foreach memory,$(TOP_MEMORIES),$(ASAP7_DIR)/lef/$(memory).lef) $(TILE_VIEWS)/scr_tile.lef
TOP_MEMORY_LIBS = $(foreach memory,$(TOP_MEMORIES),$(ASAP7_DIR)/lib/NLDM/$(memory).lib)
TOP_FLOORPLAN_SETTINGS = flow/common.mk flow/tuberose_scr/config.mk flow/tuberose_scr/place.mk \
  flow/tuberose_scr/outline.tcl flow/scan_free.tcl
TOP_PLACE_SETTINGS = $(TOP_FLOORPLAN_SETTINGS) flow/tuberose_scr/wire_rc.tcl
TOP_STEPS = 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
  3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp
$(eval $(call content_hashes,$(TOP)/hash))
top_hashes = $(foreach file,$(1),$(TOP)/hash/$(file).sha)
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(ORFS_TOOLS) \
  DESIGN_CONFIG=$(CURDIR)/flow/tuberose_scr/config.mk WORK_HOME=$(CURDIR)/$(TOP) \
  RESULTS_DIR=$(CURDIR)/$(TOP_RESULTS) LOG_DIR=$(CURDIR)/$(TOP)/logs \
  REPORTS_DIR=$(CURDIR)/$(TOP)/reports OBJECTS_DIR=$(CURDIR)/$(TOP)/objects \
  TILE_VIEW_DIR=$(CURDIR)/$(TILE_VIEWS)

.PHONY: floorplan-top place-top route-check-top floorplan-check-top picture-top clean-top
floorplan-top: $(TOP)/checks/2_4_floorplan_pdn $(foreach step,$(filter 2_%,$(TOP_STEPS)),$(TOP_RESULTS)/$(step).def)
place-top: $(TOP)/checks/3_5_place_dp $(TOP)/reports/place.txt $(TOP)/tuberose_scr_placed.png \
  $(foreach step,$(TOP_STEPS),$(TOP_RESULTS)/$(step).def)
route-check-top: $(TOP)/reports/route_check_zones.txt
picture-top: $(TOP)/tuberose_scr_placed.png

$(TOP_RESULTS)/1_synth.odb: $(call top_hashes,$(TOP_NETLIST) $(TOP_FUNC_SDC) $(TOP_TILE) $(TOP_FLOORPLAN_SETTINGS))
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp constraints/tuberose_scr.func.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth

# one step of the stock flow, saved as a database and a DEF: $(call top_step,STEP,INPUTS,MORE STEPS)
define top_step
$(TOP_RESULTS)/$(1).odb: $(call top_hashes,$(2))
	$$(TOP_ORFS) do-$(1) $(3)
	$$(call write_def,$$@,$$(@:.odb=.def))
endef

$(eval $(call top_step,2_1_floorplan,$(TOP_RESULTS)/1_synth.odb $(TOP_FLOORPLAN_SETTINGS) \
  flow/tuberose_scr/floorplan.tcl flow/tuberose_scr/floorplan_post.tcl flow/tuberose_scr/fences.tcl \
  flow/scan_swap.tcl flow/tuberose_scr/pins.tcl))
$(eval $(call top_step,2_2_floorplan_macro,$(TOP_RESULTS)/2_1_floorplan.odb $(TOP_FLOORPLAN_SETTINGS) \
  flow/tuberose_scr/macros.tcl))
$(eval $(call top_step,2_3_floorplan_tapcell,$(TOP_RESULTS)/2_2_floorplan_macro.odb $(TOP_FLOORPLAN_SETTINGS) \
  flow/tuberose_scr/tapcell.tcl))
$(eval $(call top_step,2_4_floorplan_pdn,$(TOP_RESULTS)/2_3_floorplan_tapcell.odb $(TOP_FLOORPLAN_SETTINGS) \
  flow/tuberose_scr/pdn.tcl,do-2_floorplan do-2_floorplan.sdc))
$(eval $(call top_step,3_1_place_gp_skip_io,$(TOP_RESULTS)/2_4_floorplan_pdn.odb $(TOP_PLACE_SETTINGS)))
$(eval $(call top_step,3_2_place_iop,$(TOP_RESULTS)/3_1_place_gp_skip_io.odb $(TOP_PLACE_SETTINGS)))
$(eval $(call top_step,3_3_place_gp,$(TOP_RESULTS)/3_2_place_iop.odb $(TOP_PLACE_SETTINGS) \
  flow/tuberose_scr/broadcast.tcl flow/scan_stitch.tcl))
$(eval $(call top_step,3_4_place_resized,$(TOP_RESULTS)/3_3_place_gp.odb $(TOP)/checks/3_3_place_gp \
  $(TOP_PLACE_SETTINGS)))
$(eval $(call top_step,3_5_place_dp,$(TOP_RESULTS)/3_4_place_resized.odb $(TOP_PLACE_SETTINGS), \
  do-3_place do-3_place.sdc))

$(TOP_RESULTS)/%.def: $(TOP_RESULTS)/%.odb
	$(call write_def,$<,$@)

# the checks of the tile's flow, with the memories and the tile in the timing views
top_check_views = SLOW_LIBERTY="$(SLOW_LIBERTY) $(TOP_MEMORY_LIBS) $(TILE_VIEWS)/scr_tile_slow.lib"
define top_check
$(TOP)/checks/$(1): $(call top_hashes,$(TOP_RESULTS)/$(1).odb $(TOP_SDC) flow/check.tcl)
	@mkdir -p $$(@D)
	LAYOUT_DB=$(TOP_RESULTS)/$(1).odb LAYOUT_SDC=constraints/tuberose_scr.func.sdc $(top_check_views) \
	  CHECK_ENDPOINTS=$(2) CHECK_LEGAL=$(3) $$(layout_script) flow/check.tcl
	LAYOUT_DB=$(TOP_RESULTS)/$(1).odb LAYOUT_SDC=constraints/tuberose_scr.shift.sdc $(top_check_views) \
	  CHECK_ENDPOINTS=0 CHECK_LEGAL=$(3) $$(layout_script) flow/check.tcl
	sha256sum < $(TOP_RESULTS)/$(1).odb > $$@
endef
$(eval $(call top_check,2_4_floorplan_pdn,0,0))
$(eval $(call top_check,3_3_place_gp,1,0))
$(eval $(call top_check,3_5_place_dp,1,1))

$(TOP)/reports/place.txt: $(call top_hashes,$(TOP_RESULTS)/3_5_place_dp.odb $(TOP_SDC) flow/report.tcl)
	@mkdir -p $(@D)
	LAYOUT_DB=$(TOP_RESULTS)/3_5_place_dp.odb LAYOUT_SDC=constraints/tuberose_scr.func.sdc \
	  SLOW_LIBERTY="$(SLOW_LIBERTY) $(TOP_MEMORY_LIBS) $(TILE_VIEWS)/scr_tile_slow.lib" \
	  FAST_LIBERTY="$(FAST_LIBERTY) $(TOP_MEMORY_LIBS) $(TILE_VIEWS)/scr_tile_fast.lib" \
	  PLATFORM_DIR=$(ASAP7_DIR) $(layout_script) flow/report.tcl > $@

# first global route of the placed top: overflow and the east-west use of each band zone
$(TOP)/reports/route_check_zones.txt: $(call top_hashes,$(TOP_RESULTS)/3_5_place_dp.odb $(TOP_PLACE_SETTINGS) \
  flow/tuberose_scr/route_check.tcl)
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tuberose_scr/route_check.tcl RUN_LOG_NAME_STEM=3_6_route_check
	$(call write_def,$(TOP_RESULTS)/3_6_route_check.odb,$(TOP_RESULTS)/3_6_route_check.def)

# floorplan and scan targets of the placed top
floorplan-check-top: $(TOP_RESULTS)/3_5_place_dp.def $(TOP_MACRO_LEFS)
	python3 scripts/check_floorplan.py --def $< --config flow/tuberose_scr/config.mk --stitched \
	  --lef $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(ASAP7_DIR)/lef/asap7sc7p5t_*.lef) $(TOP_MACRO_LEFS)

$(TOP)/tuberose_scr_placed.png: $(call top_hashes,$(TOP_RESULTS)/3_5_place_dp.def flow/tuberose_scr/picture.tcl)
	LAYOUT_DEF=$(TOP_RESULTS)/3_5_place_dp.def PICTURE=$(CURDIR)/$@ CELL_LEF="$(CELL_LEF) $(TOP_MACRO_LEFS)" \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/tuberose_scr/picture.tcl

clean-top:
	rm -rf $(TOP)

# clock tree, routing, final steps and the views handed over

TOP_CTS_SETTINGS = $(TOP_PLACE_SETTINGS) flow/tuberose_scr/cts.mk flow/tuberose_scr/clock_rc.tcl tools/top_layout.tcl
TOP_ROUTE_SETTINGS = $(TOP_CTS_SETTINGS) flow/tuberose_scr/route.mk
TOP_LATE_STEPS = 4_1_cts 5_1_grt 5_2_route 5_3_fillcell 5_4_eco 6_1_fill 6_final
TOP_REPORTS = $(foreach step,4_1_cts 5_1_grt 5_2_route 5_4_eco 6_final,$(TOP)/reports/$(step).txt)

.PHONY: cts-top global-route-top route-top eco-top top top-views
cts-top: $(TOP_RESULTS)/4_1_cts.def $(TOP)/reports/4_1_cts.txt
global-route-top: $(TOP_RESULTS)/5_1_grt.def $(TOP)/reports/5_1_grt.txt
route-top: $(TOP_RESULTS)/5_3_fillcell.def $(TOP)/reports/5_2_route.txt
eco-top: $(TOP_RESULTS)/5_4_eco.def $(TOP)/reports/5_4_eco.txt
top: $(foreach step,$(TOP_LATE_STEPS),$(TOP_RESULTS)/$(step).def) $(TOP_RESULTS)/6_final.gds $(TOP_REPORTS) \
  $(TOP)/reports/run_times.txt $(TOP)/tuberose_scr_routed.png

$(eval $(call top_step,4_1_cts,$(TOP_RESULTS)/3_5_place_dp.odb $(TOP_CTS_SETTINGS) $(TOP_FUNC_SDC) \
  flow/tuberose_scr/cts_setup.tcl flow/tuberose_scr/cts.tcl,do-4_cts))
$(eval $(call top_step,5_1_grt,$(TOP_RESULTS)/4_1_cts.odb $(TOP_ROUTE_SETTINGS) flow/tuberose_scr/grt_setup.tcl))
$(eval $(call top_step,5_2_route,$(TOP_RESULTS)/5_1_grt.odb $(TOP_ROUTE_SETTINGS)))
$(eval $(call top_step,5_3_fillcell,$(TOP_RESULTS)/5_2_route.odb $(TOP_ROUTE_SETTINGS)))
$(eval $(call eco_step,$(TOP),TOP_ORFS,$(call top_hashes,$(TOP_RESULTS)/5_3_fillcell.odb $(TOP_ROUTE_SETTINGS) \
  $(TOP_FUNC_SDC) $(TOP_TILE) flow/eco.tcl flow/tuberose_scr/eco_clock.tcl)))
$(eval $(call top_step,6_1_fill,$(TOP_RESULTS)/5_4_eco.odb $(TOP_ROUTE_SETTINGS),do-6_1_fill.sdc do-6_final.sdc))

# the final step writes its own DEF, netlist and parasitics, and the GDS takes in the tile's
$(TOP_RESULTS)/6_final.odb: $(call top_hashes,$(TOP_RESULTS)/6_1_fill.odb $(TOP_ROUTE_SETTINGS) \
  $(TILE_RESULTS)/6_final.gds)
	$(TOP_ORFS) TILE_GDS=$(CURDIR)/$(TILE_RESULTS)/6_final.gds do-6_report do-gds
$(addprefix $(TOP_RESULTS)/6_final.,def v spef gds): $(TOP_RESULTS)/6_final.odb
	test -s $@

# clock tree, timing at both corners in both modes and the limits of a step
top_report_views = SLOW_LIBERTY="$(SLOW_LIBERTY) $(TOP_MEMORY_LIBS) $(TILE_VIEWS)/scr_tile_slow.lib" \
  FAST_LIBERTY="$(FAST_LIBERTY) $(TOP_MEMORY_LIBS) $(TILE_VIEWS)/scr_tile_fast.lib" \
  TILE_SLOW_LIB=$(TILE_VIEWS)/scr_tile_slow.lib TILE_FAST_LIB=$(TILE_VIEWS)/scr_tile_fast.lib \
  LAYER_PARASITICS_FILE=flow/tuberose_scr/clock_rc.tcl PLATFORM_DIR=$(ASAP7_DIR)
define top_report
$(TOP)/reports/$(1).txt: $(call top_hashes,$(TOP_RESULTS)/$(1).odb $(3) $(TOP_SDC) $(TOP_TILE) \
  flow/tuberose_scr/report.tcl flow/tuberose_scr/clock_rc.tcl)
	for mode in func shift; do \
	  LAYOUT_DB=$(TOP_RESULTS)/$(1).odb LAYOUT_SDC=constraints/tuberose_scr.$$$$mode.sdc LAYOUT_MODE=$$$$mode \
	    LAYOUT_WIRES=$(2) $(top_report_views) $$(layout_script) flow/tuberose_scr/report.tcl; \
	done > $$@.tmp
	$(4)
	mv $$@.tmp $$@
endef
$(eval $(call top_report,4_1_cts,placement))
$(eval $(call top_report,5_1_grt,global_route,,{ echo "== global route"; \
  grep -A 13 'GRT-0096' $(TOP)/logs/5_1_grt.log; grep 'GRT-9010' $(TOP)/logs/5_1_grt.log | tail -1; } \
  >> $(TOP)/reports/5_1_grt.txt.tmp))
$(eval $(call top_report,6_final,$(TOP_RESULTS)/6_final.spef,$(TOP_RESULTS)/6_final.spef))

# router faults left after detailed routing
$(TOP)/reports/5_2_route.txt: $(TOP_RESULTS)/5_2_route.odb
	{ grep 'Number of violations' $(TOP)/logs/5_2_route.log | tail -1; \
	  grep -A 8 'Violations left' $(TOP)/logs/5_2_route.log || true; } > $@.tmp
	mv $@.tmp $@

# wall time and peak memory of each step of the flow
TOP_LOGS = $(foreach step,$(TOP_STEPS) 4_1_cts 5_1_grt 5_2_route 5_3_fillcell 5_4_eco 6_1_fill 6_report,\
  $(TOP)/logs/$(step).log)
$(TOP)/reports/run_times.txt: $(TOP_RESULTS)/6_final.odb
	for log in $(TOP_LOGS); do \
	  printf '%-22s %s\n' $$(basename $$log .log) "$$(grep -h '^Elapsed time' $$log | tail -1)"; \
	  grep -q '^Elapsed time' $$log; \
	done > $@.tmp
	mv $@.tmp $@

$(TOP)/tuberose_scr_routed.png: $(call top_hashes,$(TOP_RESULTS)/6_final.def flow/tuberose_scr/picture.tcl)
	LAYOUT_DEF=$(TOP_RESULTS)/6_final.def PICTURE=$(CURDIR)/$@ CELL_LEF="$(CELL_LEF) $(TOP_MACRO_LEFS)" \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/tuberose_scr/picture.tcl

# Views handed over: layout, abstract, netlist, parasitics, constraints by mode, and a timing model for each
# corner, one corner a session because with several loaded every model takes the slow clock-to-output
TOP_VIEWS = $(TOP)/views
TOP_VIEW_CORNERS = slow fast typical
top-views: $(addprefix $(TOP_VIEWS)/tuberose_scr,.gds .lef .v .spef .func.sdc .shift.sdc) \
  $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_VIEWS)/tuberose_scr_$(corner).lib)

$(foreach kind,gds v spef,$(eval $(TOP_VIEWS)/tuberose_scr.$(kind): $(TOP_RESULTS)/6_final.$(kind) ; \
  @mkdir -p $$(@D) && cp $$< $$@))

$(TOP_VIEWS)/tuberose_scr.%.sdc: constraints/tuberose_scr.%.sdc constraints/tuberose_scr.sdc
	@mkdir -p $(@D)
	sed -e '/^source constraints\/tuberose_scr.sdc$$/{r constraints/tuberose_scr.sdc' -e 'd}' $< > $@
	grep -q '^create_clock ' $@
	! grep -q '^source constraints/' $@

$(TOP_VIEWS)/tuberose_scr.lef: $(call top_hashes,$(TOP_RESULTS)/6_final.odb flow/tuberose_scr/abstract.tcl)
	@mkdir -p $(@D)
	LAYOUT_DB=$(TOP_RESULTS)/6_final.odb VIEW_LEF=$@ $(layout_script) flow/tuberose_scr/abstract.tcl \
	  > $(TOP_VIEWS)/tuberose_scr_lef.log

# the functional constraints without their port drivers, which a model would count into every arc
$(TOP)/view_model.sdc: $(TOP_VIEWS)/tuberose_scr.func.sdc
	grep -v '^set_driving_cell ' $< > $@
	! grep -q 'set_driving_cell' $@

top_view_liberty_slow = $(SLOW_LIBERTY) $(TOP_MEMORY_LIBS) $(TILE_VIEWS)/scr_tile_slow.lib
top_view_liberty_fast = $(FAST_LIBERTY) $(TOP_MEMORY_LIBS) $(TILE_VIEWS)/scr_tile_fast.lib
top_view_liberty_typical = $(call liberty,TT) $(TOP_MEMORY_LIBS) $(TILE_VIEWS)/scr_tile_typical.lib
$(TOP_VIEWS)/tuberose_scr_%.lib: $(call top_hashes,$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef \
  $(TOP)/view_model.sdc $(TILE_VIEWS)/scr_tile_%.lib flow/tuberose_scr/views.tcl flow/scan_free.tcl)
	@mkdir -p $(@D)
	LAYOUT_DB=$(TOP_RESULTS)/6_final.odb VIEW_SPEF=$(TOP_RESULTS)/6_final.spef VIEW_SDC=$(TOP)/view_model.sdc \
	  VIEW_CORNER=$* VIEW_LIBERTY="$(top_view_liberty_$*)" VIEW_LIB=$@ \
	  $(layout_script) flow/tuberose_scr/views.tcl > $(TOP_VIEWS)/tuberose_scr_$*.log
	test -s $@
include flow/tuberose_scr/analysis.mk
