# Checks that sign-off does not make, over both levels: flat timing, insertion and skew, power ratios,
# clock-gated and SLVT shares, the tile's utilization and the bump feed points. Each report lands in
# $(FIGURES) with the layout script's log beside it, and a script in scripts/ judges it.

FIGURES = $(BUILD)/figures
CHECK_SCRIPTS = flow/checks

# the top's stage under check, the placed top until the top is routed
CHECK_TOP_STAGE ?= 3_5_place_dp
check_top_routed = $(filter 6_final,$(CHECK_TOP_STAGE))
CHECK_CLOCKS = $(if $(filter 1_% 2_% 3_%,$(CHECK_TOP_STAGE)),ideal,propagated)

.PHONY: flat-timing capture-timing clock-crossing clock-skew power-ratios shares tile-utilization bump-sources

# $(call check_script,SCRIPT,REPORT)
check_script = $(layout_script) $(CHECK_SCRIPTS)/$(1) > $(2:.txt=.log) 2>&1 || (tail -5 $(2:.txt=.log); false)

# top netlist without taps and fillers, with its parasitics estimated until it is routed
CHECK_TOP_NETLIST = $(if $(check_top_routed),$(TOP_RESULTS)/6_final.v,$(FIGURES)/top/$(CHECK_TOP_STAGE).v)
CHECK_TOP_SPEF = $(if $(check_top_routed),$(TOP_RESULTS)/6_final.spef,$(FIGURES)/top/$(CHECK_TOP_STAGE).spef)
CHECK_TOP_LIBERTY = $(SLOW_LIBERTY) $(TOP_MEMORY_LIBS) $(TILE_VIEWS)/scr_tile_slow.lib

$(FIGURES)/top/%.v $(FIGURES)/top/%.spef: $(TOP_RESULTS)/%.odb $(TOP_FUNC_SDC) $(CHECK_SCRIPTS)/placed_netlist.tcl \
  flow/tuberose_scr/wire_rc.tcl
	@mkdir -p $(@D)
	@echo "top netlist and parasitics: log in $(FIGURES)/top/$*.log"
	@LAYOUT_DB=$< LAYOUT_SDC=constraints/tuberose_scr.func.sdc SLOW_LIBERTY="$(CHECK_TOP_LIBERTY)" \
	  LAYER_PARASITICS_FILE=flow/tuberose_scr/wire_rc.tcl PLATFORM_DIR=$(ASAP7_DIR) \
	  NETLIST=$(FIGURES)/top/$*.v NETLIST_SPEF=$(FIGURES)/top/$*.spef \
	  $(call check_script,placed_netlist.tcl,$(FIGURES)/top/$*.txt)
	test -s $(FIGURES)/top/$*.v
	test -s $(FIGURES)/top/$*.spef

# The stage under check, rewritten only when it changes: the reports keep their names from stage to stage,
# so a report of the placed top would otherwise pass for one of the routed top, which is older.
$(FIGURES)/check_top_stage.txt: FORCE
	@mkdir -p $(@D)
	@echo $(CHECK_TOP_STAGE) | cmp -s - $@ || echo $(CHECK_TOP_STAGE) > $@

# both levels in one timing graph, the routed tile under each tile instance
FLAT_INPUTS = $(CHECK_TOP_NETLIST) $(CHECK_TOP_SPEF) $(TILE_RESULTS)/6_final.v $(TILE_RESULTS)/6_final.spef \
  $(CHECK_SCRIPTS)/flat.tcl $(TOP_SDC) $(FIGURES)/check_top_stage.txt
flat_setup = FLAT_TOP=tuberose_scr FLAT_TILE=scr_tile FLAT_CLOCKS=$(CHECK_CLOCKS) \
  FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) FLAT_TOP_SPEF=$(CHECK_TOP_SPEF) \
  FLAT_TILE_NETLIST=$(TILE_RESULTS)/6_final.v FLAT_TILE_SPEF=$(TILE_RESULTS)/6_final.spef \
  FLAT_LIBERTY_SLOW="$(SLOW_LIBERTY) $(TOP_MEMORY_LIBS)" FLAT_LIBERTY_FAST="$(FAST_LIBERTY) $(TOP_MEMORY_LIBS)" \
  FLAT_LIBERTY_TYPICAL="$(call liberty,TT) $(TOP_MEMORY_LIBS)"

# flat timing of the two modes of the specification
flat-timing: $(FIGURES)/flat_timing_func.txt $(FIGURES)/flat_timing_shift.txt
	python3 scripts/check_flat_timing.py --modes func shift -- $^

# Capture between shifts, which the specification does not list as a mode and make signoff leaves out; its
# result stands in the integration notes' section on test
capture-timing: $(FIGURES)/flat_timing_capture.txt
	python3 scripts/check_flat_timing.py --modes capture -- $^

$(FIGURES)/flat_timing_%.txt: $(FLAT_INPUTS) constraints/tuberose_scr.%.sdc $(CHECK_SCRIPTS)/flat_timing.tcl
	@mkdir -p $(@D)
	@echo "flat timing, $* mode: log in $(@:.txt=.log)"
	@$(flat_setup) FLAT_CORNERS="slow fast" FLAT_MODE=$* FLAT_SDC=constraints/tuberose_scr.$*.sdc CHECK_REPORT=$@ \
	  $(call check_script,flat_timing.tcl,$@)

# Paths between clk and hclk in the two test modes, under each mode's constraints and with its hold cuts
# between the clocks taken out: a report for the run records, judged by nobody and not an own check
clock-crossing: $(FIGURES)/clock_crossing_capture.txt $(FIGURES)/clock_crossing_shift.txt

$(FIGURES)/clock_crossing_%.txt: $(FLAT_INPUTS) constraints/tuberose_scr.%.sdc $(CHECK_SCRIPTS)/clock_crossing.tcl
	@mkdir -p $(@D)
	@echo "clock crossing, $* mode: log in $(@:.txt=.log)"
	@$(flat_setup) FLAT_CORNERS="slow fast" FLAT_MODE=$* FLAT_SDC=constraints/tuberose_scr.$*.sdc CHECK_REPORT=$@ \
	  $(call check_script,clock_crossing.tcl,$@)

# insertion and skew, one corner a session; the targets hold at the slow corner, the typical and fast are
# reported for the integration notes (scripts/clock_table.py)
clock-skew: $(FIGURES)/clock_tree_slow.txt $(FIGURES)/clock_tree_typical.txt $(FIGURES)/clock_tree_fast.txt
	python3 scripts/check_clock_tree.py --judge slow $^

$(FIGURES)/clock_tree_%.txt: $(FLAT_INPUTS) $(CHECK_SCRIPTS)/clock_tree.tcl
	@mkdir -p $(@D)
	@echo "clock tree, $* corner: log in $(@:.txt=.log)"
	@$(flat_setup) FLAT_CORNERS=$* FLAT_SDC=constraints/tuberose_scr.func.sdc CHECK_REPORT=$@ \
	  $(call check_script,clock_tree.tcl,$@)

# Power of each workload at the typical corner, from the activity of the routed netlists in simulation, with
# the parasitics that the sign-off extracted at each level, because the router's own extraction gives 7% more
# wire capacitance at the top and 12% more in the tile. The netlists and parasitics are read by content and
# never built from here, and the netlists must be the ones that the simulation ran.
ACTIVITY = $(BUILD)/sim/activity
POWER_SCOPE ?= tuberose_scr_tb/dut
POWER_WORKLOADS = idle read write
POWER_REPORTS = $(BUILD)/power
POWER_TOP_SPEF = $(SIGNOFF_OUT)/tuberose_scr/parasitics/TT.spef
POWER_TILE_SPEF = $(SIGNOFF_OUT)/scr_tile/parasitics/TT.spef
POWER_NETLISTS = $(CHECK_TOP_NETLIST) $(TILE_RESULTS)/6_final.v
POWER_INPUTS = $(POWER_NETLISTS) $(POWER_TOP_SPEF) $(POWER_TILE_SPEF) $(TOP_FUNC_SDC)
activity_file = $(firstword $(wildcard $(ACTIVITY)/$(1).saif $(ACTIVITY)/$(1).vcd) $(ACTIVITY)/$(1).vcd)
power_reports = $(foreach workload,$(POWER_WORKLOADS),$(FIGURES)/power_$(workload).txt)

.PHONY: power-reports

$(FIGURES)/power_inputs.sha: FORCE
	@mkdir -p $(@D)
	@for file in $(POWER_INPUTS) $(ACTIVITY)/netlists.sha; do \
	  test -s $$file || { echo "no $$file: the routed layouts, both sign-off runs and make activity SIM_STAGE=routed come first"; false; }; \
	done
	@sha256sum $(POWER_NETLISTS) | cut -d' ' -f1 | cmp -s - <(cut -d' ' -f1 $(ACTIVITY)/netlists.sha) \
	  || { echo "the netlists under the power check are not the ones that $(ACTIVITY) simulated"; false; }
	@sha256sum $(POWER_INPUTS) | cmp -s - $@ || sha256sum $(POWER_INPUTS) > $@

power-ratios: $(power_reports)
	python3 scripts/check_power.py --memories 12 --tiles 8 \
	  $(foreach workload,$(POWER_WORKLOADS),--$(workload) $(FIGURES)/power_$(workload).txt)

# text reports of both levels for the hand-off, from the same graphs as the ratios
POWER_REPORT_FILES = $(foreach level,tuberose_scr scr_tile,$(foreach workload,$(POWER_WORKLOADS),\
  $(POWER_REPORTS)/$(level)_$(workload).txt)) $(POWER_REPORTS)/summary.txt
power-reports: $(POWER_REPORT_FILES)
$(POWER_REPORT_FILES) &: $(power_reports) scripts/power_report.py scripts/power_figures.py
	python3 scripts/power_report.py --out $(POWER_REPORTS) \
	  $(foreach workload,$(POWER_WORKLOADS),--$(workload) $(FIGURES)/power_$(workload).txt $(ACTIVITY)/$(workload).summary)

define power_report
$(FIGURES)/power_$(1).txt: $(FIGURES)/power_inputs.sha $(CHECK_SCRIPTS)/flat.tcl $(CHECK_SCRIPTS)/power.tcl \
  $(call activity_file,$(1))
	@mkdir -p $$(@D)
	@echo "power, $(1) workload: log in $$(@:.txt=.log)"
	@$$(flat_setup) FLAT_TOP_SPEF=$$(POWER_TOP_SPEF) FLAT_TILE_SPEF=$$(POWER_TILE_SPEF) \
	  FLAT_CORNERS=typical FLAT_SDC=constraints/tuberose_scr.func.sdc POWER_WORKLOAD=$(1) \
	  POWER_ACTIVITY=$(call activity_file,$(1)) POWER_SCOPE=$(POWER_SCOPE) CHECK_REPORT=$$@ \
	  $$(call check_script,power.tcl,$$@)
endef
$(foreach workload,$(POWER_WORKLOADS),$(eval $(call power_report,$(workload))))

$(ACTIVITY)/%.vcd:
	@echo "no activity of the $* workload: the simulation of the flat netlist writes $@ or its .saif"
	@false

# clock-gated flops and threshold voltages, each level from its own database
shares: $(FIGURES)/shares_tile.txt $(FIGURES)/shares_top.txt
	python3 scripts/check_shares.py $^

$(FIGURES)/shares_tile.txt: $(TILE_RESULTS)/6_final.odb $(TILE_FUNC_SDC) $(CHECK_SCRIPTS)/shares.tcl
	@mkdir -p $(@D)
	@echo "shares: log in $(@:.txt=.log)"
	@LAYOUT_DB=$< LAYOUT_SDC=constraints/scr_tile.func.sdc SLOW_LIBERTY="$(SLOW_LIBERTY)" CHECK_REPORT=$@ \
	  $(call check_script,shares.tcl,$@)

$(FIGURES)/shares_top.txt: $(TOP_RESULTS)/$(CHECK_TOP_STAGE).odb $(TOP_FUNC_SDC) $(CHECK_SCRIPTS)/shares.tcl
	@mkdir -p $(@D)
	@echo "shares: log in $(@:.txt=.log)"
	@LAYOUT_DB=$< LAYOUT_SDC=constraints/tuberose_scr.func.sdc SLOW_LIBERTY="$(CHECK_TOP_LIBERTY)" CHECK_REPORT=$@ \
	  $(call check_script,shares.tcl,$@)

# tile utilization where the outline was sized and once routed
tile-utilization: $(FIGURES)/utilization_start.txt $(FIGURES)/utilization_routed.txt
	python3 scripts/check_utilization.py $^

define utilization_report
$(FIGURES)/utilization_$(1).txt: $(TILE_RESULTS)/$(2).odb $(CHECK_SCRIPTS)/utilization.tcl
	@mkdir -p $$(@D)
	@echo "utilization, $(1): log in $$(@:.txt=.log)"
	@LAYOUT_DB=$$< UTILIZATION_STAGE=$(1) CHECK_REPORT=$$@ $$(call check_script,utilization.tcl,$$@)
endef
$(eval $(call utilization_report,start,2_1_floorplan))
$(eval $(call utilization_report,routed,6_final))

# bump feed points of the top's current grid, against those of the sign-off configuration
bump-sources: $(FIGURES)/bump_sources.toml
	python3 scripts/check_bumps.py --def $(TOP_RESULTS)/2_4_floorplan_pdn.def --generated $< \
	  --config signoff/tuberose_scr.toml

$(FIGURES)/bump_sources.toml: $(TOP_RESULTS)/2_4_floorplan_pdn.def scripts/gen_bumps.py
	@mkdir -p $(@D)
	python3 scripts/gen_bumps.py --def $< > $@
