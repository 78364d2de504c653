# kit and threshold voltages; the first gives the taps, tie cells and fillers
export PLATFORM = asap7
export ASAP7_USE_VT = RVT LVT SLVT
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7

# setup at the slow corner (SS, 0.63 V, 100 C), hold at the fast one
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# thin cells crowd the pins; flops without a scan twin and latches stay out, and so do new clock gates
THIN_CELLS = *x1p*_ASAP7* A*xp*_ASAP7* HAxp*_ASAP7* HB1xp*_ASAP7* HB2xp*_ASAP7* INV*xp*_ASAP7* M*xp*_ASAP7* \
  N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7*
BARRED_CELLS = DFFHQx4* DFFLQ* SDFL* DFFASRHQNx1* DHL* DLL* ICG*

# Layout may pad hold with the two slowest delay cells, each of which stands in for three or four
# small buffers at the fast corner. The platform sets this list again, so it is held with override.
override export DONT_USE_CELLS = $(THIN_CELLS) $(BARRED_CELLS)

# synthesis leaves the scan flops to layout and infers one kind of clock gate
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* $(BARRED_CELLS) SDF*
CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R

# views for synthesis and for scripts outside the flow
LIBERTY_KINDS = AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz \
  SIMPLE_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib
liberty = $(foreach vt,$(ASAP7_USE_VT),$(addprefix $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_,$(subst %,$(vt)_$(1),$(LIBERTY_KINDS))))
SLOW_LIBERTY = $(call liberty,SS)
FAST_LIBERTY = $(call liberty,FF)
CELL_LEF = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(ASAP7_USE_VT),$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt:%VT=%)_1x_220121a.lef)

# threads: the flow's own steps, and runs beside them
FLOW_THREADS = 8
SIDE_THREADS = 4
export NUM_CORES = $(FLOW_THREADS)

# scan: the cell between a chain's end and its output port
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_R
