KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
SRAM_MACROS = fakeregfile_32x46 fakeregfile_64x64 fakeram_256x64 fakeram7_256x32 fakeram7_128x64
CELL_FLAVOURS = L R SL

.PHONY: scan cts global-route route eco finish gds views

# openroad stages after placement
$(eval $(call stage,3_1_scan,3_place,scan_stitch,$(PROJECT_DIR)/flow/unloaded.tcl))
# the core tree is built below a trunk of placed buffers (runs/ct1.rst, fourth attempt: 286.9 ps of insertion
# at global route against 428.9 ps from the stock builder); CTS_SCRIPT=cts selects the stock builder
CTS_SCRIPT ?= cts_trunk
$(eval $(call stage,4_cts,3_1_scan,$(CTS_SCRIPT),$(SDC) $(PROJECT_DIR)/flow/corners.tcl $(PROJECT_DIR)/flow/scan_restitch.tcl $(PROJECT_DIR)/flow/unloaded.tcl))
$(eval $(call stage,5_1_grt,4_cts,global_route,$(SDC) $(PROJECT_DIR)/flow/corners.tcl))
$(eval $(call stage,5_1_hold,5_1_grt,grt_hold,$(SDC) $(PROJECT_DIR)/flow/corners.tcl))
$(eval $(call stage,5_route,5_1_hold,route,$(SDC) $(PROJECT_DIR)/flow/corners.tcl))
$(eval $(call stage,5_2_eco,5_route,eco,$(SDC) $(PROJECT_DIR)/flow/corners.tcl $(PROJECT_DIR)/flow/clock_balance.tcl))
# cell edits on the routed database, with the touched nets routed again
ECO_EDITS ?= $(PROJECT_DIR)/flow/eco_hold.tcl
export ECO_EDITS
$(eval $(call stage,5_3_eco,5_2_eco,eco_route,$(SDC) $(PROJECT_DIR)/flow/corners.tcl $(ECO_EDITS)))
$(eval $(call stage,final,5_3_eco,finish,$(SDC) $(PROJECT_DIR)/flow/corners.tcl $(PROJECT_DIR)/flow/unloaded.tcl))

# the scan stage stitches by location and the tree stage orders each chain again by clock leaf
$(BUILD_DIR)/scan_chains.txt: $(BUILD_DIR)/4_cts.odb
$(BUILD_DIR)/final.v $(BUILD_DIR)/final.def $(BUILD_DIR)/final.spef: $(BUILD_DIR)/final.odb

# layout stream
# The fake SRAMs have no layout, so their cells stay empty in the GDS.
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,$(CELL_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS = $(foreach flavour,$(CELL_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.def $(PROJECT_DIR)/flow/gds.py
	$(KLAYOUT_PYTHON) $(PROJECT_DIR)/flow/gds.py \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --def $(BUILD_DIR)/final.def \
	  --lef $(GDS_LEFS) \
	  --gds $(GDS_CELLS) \
	  --top $(DESIGN) \
	  --allow-empty 'fake.*' \
	  --out $@ >$(BUILD_DIR)/logs/gds.log

# The sign-off configuration reads the synthesized netlist under this name.
$(BUILD_DIR)/synth.v: $(BUILD_DIR)/1_synth.v
	cp $< $@

scan: $(BUILD_DIR)/3_1_scan.odb

cts: $(BUILD_DIR)/4_cts.odb

global-route: $(BUILD_DIR)/5_1_hold.odb

route: $(BUILD_DIR)/5_route.odb

eco: $(BUILD_DIR)/5_3_eco.odb

finish: $(BUILD_DIR)/final.odb $(BUILD_DIR)/synth.v

gds: $(BUILD_DIR)/final.gds

# hand-off views
VIEWS_DIR = $(BUILD_DIR)/views
VIEWS_SDC = $(BUILD_DIR)/views_constraints.sdc
VIEW_MODES = func shift
VIEW_CORNERS = slow fast
VIEW_NAMES = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))

# The views are written from a copy of the SDC without its port driver, because write_timing_model counts the
# clock port's driver into every arc. A later set_drive 0 does not take the driving cell away.
$(VIEWS_SDC): $(SDC)
	@mkdir -p $(@D)
	sed '/^ *set_driving_cell/d' $< >$@.new
	! grep -q '^[^#]*set_driv' $@.new
	mv $@.new $@

# the SDC takes its reference registers from the sign-off procedures, so they count as an input
$(eval $(call inputs_file,views,$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef $(VIEWS_SDC) \
  /opt/signoff/sdc.tcl $(PROJECT_DIR)/flow/views.tcl $(PROJECT_DIR)/flow/cell_liberty.tcl \
  $(PROJECT_DIR)/flow/views_derate.py,VIEW_MODES=$(VIEW_MODES) VIEW_CORNERS=$(VIEW_CORNERS)))

# one session for each mode and corner
# Each session loads a single corner, so that the SDC picks the reference registers at that corner and the
# view takes that corner's arcs. The abstract comes from the functional SS session.
$(VIEWS_DIR)/ipfb_%.lib $(VIEWS_DIR)/ipfb_%_early.lib $(VIEWS_DIR)/ipfb_%.sdc: $(BUILD_DIR)/views.inputs
	@mkdir -p $(VIEWS_DIR) $(BUILD_DIR)/logs
	INPUT_DB=$(BUILD_DIR)/final.odb SIGNOFF_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	  VIEWS_DIR=$(VIEWS_DIR) SPEF_FILE=$(BUILD_DIR)/final.spef SDC_FILE=$(VIEWS_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	  LIBERTY_COPY_DIR=$(BUILD_DIR)/liberty/$* \
	  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) -log $(BUILD_DIR)/logs/views_$*.log $(PROJECT_DIR)/flow/views.tcl

$(VIEWS_DIR)/ipfb.lef: $(VIEWS_DIR)/ipfb_func_slow.lib

views: $(foreach name,$(VIEW_NAMES),$(VIEWS_DIR)/ipfb_$(name).lib $(VIEWS_DIR)/ipfb_$(name)_early.lib $(VIEWS_DIR)/ipfb_$(name).sdc) \
  $(VIEWS_DIR)/ipfb.lef \
  $(BUILD_DIR)/final.gds
	cp $(BUILD_DIR)/final.gds $(BUILD_DIR)/final.v $(BUILD_DIR)/final.spef $(VIEWS_DIR)/
