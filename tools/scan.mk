# scan shift through every chain in Poppy, with the kit's cell models and no timing
# the top runs with the tile's netlist of the same stage
POPPY = poppy
SCAN_STAGE ?= 3_5_place_dp
SCAN_SHIFT = $(BUILD)/scan_shift
SCAN_TIMEOUT = 300
SCAN_SEED = 1

.PHONY: scan-shift-tile scan-shift-top

# the kit models the regular threshold voltage only; the others are renamed copies
SCAN_KIT_MODELS = $(sort $(wildcard $(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))
SCAN_CELLS = $(SCAN_KIT_MODELS) $(SCAN_SHIFT)/cells_L.v $(SCAN_SHIFT)/cells_SL.v
$(SCAN_SHIFT)/cells_%.v: $(SCAN_KIT_MODELS)
	@mkdir -p $(@D)
	test -n "$(SCAN_KIT_MODELS)"
	cat $^ | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

$(SCAN_SHIFT)/scr_tile/%.v: $(TILE_RESULTS)/%.odb tb/scan/netlist.tcl
	@mkdir -p $(@D)
	LAYOUT_DB=$< NETLIST=$@ $(layout_script) tb/scan/netlist.tcl > $(@:.v=.log)

$(SCAN_SHIFT)/tuberose_scr/%.v: $(TOP_RESULTS)/%.odb tb/scan/netlist.tcl
	@mkdir -p $(@D)
	LAYOUT_DB=$< NETLIST=$@ $(layout_script) tb/scan/netlist.tcl > $(@:.v=.log)

SCAN_TILE_NETLIST ?= $(SCAN_SHIFT)/scr_tile/$(SCAN_STAGE).v
SCAN_TOP_NETLIST ?= $(SCAN_SHIFT)/tuberose_scr/$(SCAN_STAGE).v
SCAN_TILE_CHAINS ?= $(TILE)/reports/scan_chains.txt
SCAN_TOP_CHAINS ?= $(TOP)/reports/scan_chains.txt
SCAN_TB = tb/scan/scan_shift_tb.sv

# the last line must count every chain, so that a run cut short fails too
scan_shift = timeout $(SCAN_TIMEOUT) $(POPPY) sim -nospecify --top scan_shift_tb --seed $(SCAN_SEED) \
  --threads $(SIDE_THREADS) --cache $(SCAN_SHIFT)/cache $(1) +chains=$(2) +tile_chains=$(SCAN_TILE_CHAINS) \
  2>&1 | tee $(3) && grep -Eq '^scan shift: ([0-9]+) of \1 chains pass$$' $(3) \
  || { echo "FAIL scan shift: a chain failed, or the run stopped or took over $(SCAN_TIMEOUT) s (log $(3))"; false; }

scan-shift-tile: $(SCAN_TILE_NETLIST) $(SCAN_TILE_CHAINS) $(SCAN_CELLS) $(SCAN_TB)
	@mkdir -p $(SCAN_SHIFT)/cache
	$(call scan_shift,$(SCAN_TB) $(SCAN_TILE_NETLIST) $(SCAN_CELLS),$(SCAN_TILE_CHAINS),$(SCAN_SHIFT)/scr_tile.log)

scan-shift-top: $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST) $(SCAN_TOP_CHAINS) $(SCAN_TILE_CHAINS) $(SCAN_CELLS) \
  $(SCAN_TB)
	@mkdir -p $(SCAN_SHIFT)/cache
	$(call scan_shift,-D SCAN_TOP $(SCAN_TB) $(wildcard rtl/models/*.sv) $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST) \
	  $(SCAN_CELLS),$(SCAN_TOP_CHAINS),$(SCAN_SHIFT)/tuberose_scr.log)

# capture of the core reset synchronizer's first stage in test mode, read back through its chain
SCAN_CAPTURE_TOP_DB ?= $(TOP_RESULTS)/6_final.odb
SCAN_CAPTURE_OUT ?= $(BUILD)/scan_capture
SCAN_CAPTURE_TOP_NETLIST ?= $(SCAN_CAPTURE_OUT)/tuberose_scr.v
SCAN_CAPTURE_TILE_NETLIST ?= $(SCAN_SHIFT)/scr_tile/6_final.v
SCAN_CAPTURE_ORDER = $(SCAN_CAPTURE_OUT)/chain_order.txt
SCAN_CAPTURE_TB = tb/scan/capture_tb.sv
SCAN_CAPTURE_TIMEOUT = 600

.PHONY: scan-capture-top

# the folder's files are made again when another database is named
$(SCAN_CAPTURE_OUT)/top_db.txt: FORCE
	@mkdir -p $(@D)
	@echo $(abspath $(SCAN_CAPTURE_TOP_DB)) | cmp -s - $@ || echo $(abspath $(SCAN_CAPTURE_TOP_DB)) > $@

$(SCAN_CAPTURE_OUT)/tuberose_scr.v: $(SCAN_CAPTURE_TOP_DB) $(SCAN_CAPTURE_OUT)/top_db.txt tb/scan/netlist.tcl
	LAYOUT_DB=$< NETLIST=$@ $(layout_script) tb/scan/netlist.tcl > $(@:.v=.log)

$(SCAN_CAPTURE_ORDER): $(SCAN_CAPTURE_TOP_DB) $(SCAN_CAPTURE_OUT)/top_db.txt tb/scan/chain_order.tcl
	LAYOUT_DB=$< CHAIN_ORDER=$@.tmp $(layout_script) tb/scan/chain_order.tcl > $(@:.txt=.log)
	mv $@.tmp $@

scan-capture-top: $(SCAN_CAPTURE_ORDER) $(SCAN_CAPTURE_TOP_NETLIST) $(SCAN_CAPTURE_TILE_NETLIST) $(SCAN_CELLS) \
  $(SCAN_CAPTURE_TB)
	@mkdir -p $(SCAN_CAPTURE_OUT)/cache
	timeout $(SCAN_CAPTURE_TIMEOUT) $(POPPY) sim -nospecify --top scan_capture_tb --seed $(SCAN_SEED) \
	  --threads $(SIDE_THREADS) --cache $(SCAN_CAPTURE_OUT)/cache $(SCAN_CAPTURE_TB) $(wildcard rtl/models/*.sv) \
	  $(SCAN_CAPTURE_TOP_NETLIST) $(SCAN_CAPTURE_TILE_NETLIST) $(SCAN_CELLS) +chain_order=$(SCAN_CAPTURE_ORDER) \
	  2>&1 | tee $(SCAN_CAPTURE_OUT)/capture.log && grep -q '^capture: PASS$$' $(SCAN_CAPTURE_OUT)/capture.log \
	  || { echo "FAIL scan capture: see $(SCAN_CAPTURE_OUT)/capture.log (wrong capture, stop or timeout)"; false; }
