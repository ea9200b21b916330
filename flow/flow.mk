DESIGN ?= ipfb
BUILD_DIR ?= build/$(DESIGN)
NUM_CORES ?= $(or $(THREADS),4)
CHANNELS ?= 8
CORE_ROWS ?= 538
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad

FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
SDC = $(PROJECT_DIR)/constraints/ipfb.sdc
RTL_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
ORFS_WORK = $(abspath $(BUILD_DIR))/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/$(DESIGN)/base

# the platform sets DONT_USE_CELLS itself, so the full list goes on make's command line, and DFFHQx4 is
# barred because it has no scan twin
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS_SETTINGS = DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
  NUM_CORES=$(NUM_CORES) \
  CHANNELS=$(CHANNELS) \
  RTL_FILES='$(RTL_FILES)' \
  DONT_USE_CELLS='$(DONT_USE)'
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) $(ORFS_SETTINGS) WORK_HOME=$(ORFS_WORK)

.PHONY: synth floorplan place FORCE
FORCE:

# input hashes
# each stage depends on a file of hashes of its inputs, which is rewritten only when a hash differs, so a stage
# reruns when the content of an input changes and never for a timestamp alone
define inputs_file
$(BUILD_DIR)/$(1).inputs: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } >$$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# synthesis
# later stages read the constraints themselves, so a constraint change does not rerun synthesis
SYNTH_INPUTS = $(RTL_FILES) $(PROJECT_DIR)/flow/config.mk
$(eval $(call inputs_file,1_synth,$(SYNTH_INPUTS),CHANNELS=$(CHANNELS) DONT_USE=$(DONT_USE)))

$(BUILD_DIR)/1_synth.odb: $(BUILD_DIR)/1_synth.inputs
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD_DIR)/1_synth.v
	cp $(ORFS_RESULTS)/1_synth.odb $@

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/1_synth.odb

synth: $(BUILD_DIR)/1_synth.odb

# synthesis per unit
# The same recipe again with each instance of the top level kept as a module of its own, for the size table.
# It writes only under build/unit_cells, so the layout's synthesis is never touched. The keep size is set out
# of reach so that only the listed instances stay apart.
UNIT_WORK = $(abspath build/unit_cells)
UNIT_RESULTS = $(UNIT_WORK)/results/asap7/$(DESIGN)/base
UNIT_SYNTH = $(MAKE) --no-print-directory -C $(FLOW_HOME) $(ORFS_SETTINGS) WORK_HOME=$(UNIT_WORK) \
  SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=1000000000
FLAT_NETLIST ?= $(BUILD_DIR)/1_synth.v

.PHONY: unit-cells
unit-cells:
	rm -rf $(UNIT_WORK)
	$(UNIT_SYNTH) do-yosys-canonicalize
	units="$$(sed -n 's/^module \\\(.*\$$$(DESIGN)\.\(g_lane\[[0-9]\]\.\)\{0,1\}u_[a-z0-9_]*\)$$/\1/p' \
	  $(UNIT_RESULTS)/1_1_yosys_canonicalize.rtlil | tr '\n' ' ')"; \
	  test -n "$$units" && SYNTH_KEEP_MODULES="$$units" $(UNIT_SYNTH) do-yosys
	$(PYTHON) $(PROJECT_DIR)/flow/unit_cells.py --hierarchical $(UNIT_RESULTS)/1_2_yosys.v --flat $(FLAT_NETLIST) \
	  >build/unit_cells.txt
	cat build/unit_cells.txt

# openroad stages
define stage
$(eval $(call inputs_file,$(1),$(BUILD_DIR)/$(2).odb $(PROJECT_DIR)/flow/$(3).tcl $(4),CORE_ROWS=$(CORE_ROWS)))
$(BUILD_DIR)/$(1).odb: $(BUILD_DIR)/$(1).inputs
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	INPUT_DB=$(BUILD_DIR)/$(2).odb OUTPUT_DB=$$@ REPORTS_DIR=$(BUILD_DIR)/reports CORE_ROWS=$(CORE_ROWS) \
	  SDC_FILE=$(SDC) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(PROJECT_DIR)/flow \
	  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) -log $(BUILD_DIR)/logs/$(1).log \
	  $(PROJECT_DIR)/flow/$(3).tcl
endef

$(eval $(call stage,2_1_floorplan,1_synth,floorplan))
$(eval $(call stage,2_2_scan,2_1_floorplan,scan_swap))
$(eval $(call stage,2_3_pins,2_2_scan,io_placement))
$(eval $(call stage,2_4_macros,2_3_pins,macro_placement))
$(eval $(call stage,2_5_taps,2_4_macros,taps))
$(eval $(call stage,2_6_pdn,2_5_taps,pdn))
$(eval $(call stage,3_place,2_6_pdn,place,$(SDC) $(PROJECT_DIR)/flow/corners.tcl))

floorplan: $(BUILD_DIR)/2_6_pdn.odb

place: $(BUILD_DIR)/3_place.odb
