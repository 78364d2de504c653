# The flow's results are read as they stand and are no prerequisites here, because naming them would
# rerun the flow. Each recipe stops on a missing database instead.
ANALYSIS = $(BUILD)/analysis
ANALYSIS_STEPS = 1_synth $(TOP_STEPS) $(TOP_LATE_STEPS)
ANALYSIS_ACTIVITY ?= $(BUILD)/sim/activity
analysis_inputs = for file in $(1); do test -s $$file || { echo "missing input: $$file"; exit 1; }; done

.PHONY: zone-usage cell-lists
zone-usage: $(ANALYSIS)/cell_classes.txt $(ANALYSIS)/zone_buses.txt

# instances of each saved step
cell-lists: $(foreach step,$(ANALYSIS_STEPS),$(ANALYSIS)/cells/$(step).txt)
$(ANALYSIS)/cells/%.txt: flow/tuberose_scr/cell_list.tcl FORCE
	@mkdir -p $(@D)
	@$(call analysis_inputs,$(TOP_RESULTS)/$*.odb)
	LAYOUT_DB=$(TOP_RESULTS)/$*.odb CELL_LIST=$@ $(layout_script) $< > $(@:.txt=.log) 2>&1 \
	  || (tail -5 $(@:.txt=.log); false)

# Power of each top cell at full write, by the method of the power-ratios check: both routed levels in one
# graph at the typical corner, the write workload's dump read whole. The dump must come from these netlists.
analysis_flat = $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef $(TILE_RESULTS)/6_final.v \
  $(TILE_RESULTS)/6_final.spef
$(ANALYSIS)/cell_power.txt: flow/tuberose_scr/cell_power.tcl flow/checks/flat.tcl
	@mkdir -p $(@D)
	@$(call analysis_inputs,$(analysis_flat) $(ANALYSIS_ACTIVITY)/write.vcd $(ANALYSIS_ACTIVITY)/netlists.sha)
	sha256sum --check --quiet $(ANALYSIS_ACTIVITY)/netlists.sha
	FLAT_TOP=tuberose_scr FLAT_TILE=scr_tile FLAT_CLOCKS=propagated FLAT_CORNERS=typical \
	  FLAT_TOP_NETLIST=$(TOP_RESULTS)/6_final.v FLAT_TOP_SPEF=$(TOP_RESULTS)/6_final.spef \
	  FLAT_TILE_NETLIST=$(TILE_RESULTS)/6_final.v FLAT_TILE_SPEF=$(TILE_RESULTS)/6_final.spef \
	  FLAT_LIBERTY_TYPICAL="$(call liberty,TT) $(TOP_MEMORY_LIBS)" FLAT_SDC=constraints/tuberose_scr.func.sdc \
	  POWER_ACTIVITY=$(ANALYSIS_ACTIVITY)/write.vcd POWER_SCOPE=$(POWER_SCOPE) POWER_REPORT=$@ \
	  $(layout_script) $< > $(@:.txt=.log) 2>&1 || (tail -5 $(@:.txt=.log); false)

# nets over the band at the first global route, with their guides and the named ends of their cones
$(ANALYSIS)/zone_nets.txt: flow/tuberose_scr/zone_nets.tcl flow/tuberose_scr/outline.tcl FORCE
	@mkdir -p $(@D)
	@$(call analysis_inputs,$(TOP_RESULTS)/3_6_route_check.odb)
	LAYOUT_DB=$(TOP_RESULTS)/3_6_route_check.odb ZONE_NETS=$@ $(layout_script) $< > $(@:.txt=.log) 2>&1 \
	  || (tail -5 $(@:.txt=.log); false)

analysis_lists = --cells $(ANALYSIS)/cells --steps $(ANALYSIS_STEPS) --stages 3_5_place_dp 6_final
$(ANALYSIS)/cell_classes.txt: scripts/zone_usage.py cell-lists $(ANALYSIS)/cell_power.txt
	python3 $< $(analysis_lists) --out $@ classes --power $(ANALYSIS)/cell_power.txt

$(ANALYSIS)/zone_buses.txt: scripts/zone_usage.py cell-lists $(ANALYSIS)/zone_nets.txt
	python3 $< $(analysis_lists) --out $@ buses --nets $(ANALYSIS)/zone_nets.txt \
	  --zones state_west state_east chunk
