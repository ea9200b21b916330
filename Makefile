SHELL := /bin/bash
THREADS ?= 8
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG = signoff/ipfb.toml

include flow/flow.mk
include flow/backend.mk
include checks/top/top.mk

.PHONY: all ci test model-test cases check-floorplan signoff early function four-state own-checks \
  check-gray-bus check-clock-tree check-vt scan-flush power-idle power-ratio handoff-figures check-views \
  check-floorplan-final port-nets cell-classes clock-figures interface-slack

all: place

# reference model and vectors
model-test:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/gen_twiddles.py
	$(PYTHON) model/make_cases.py

# testbench through the sign-off command
function:
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) --only lock,design,bench,mutants,coverage --out build/signoff/function

early: $(BUILD_DIR)/3_place.odb
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) --early $(BUILD_DIR)/3_place.odb --out build/signoff/early

# the testbench checks and the placement run side by side
ci:
	$(MAKE) model-test
	$(MAKE) -j2 function place
	$(MAKE) early check-floorplan

test: ci


# own checks
RTL_ORDERED = rtl/ipfb_pkg.sv rtl/twiddle_64_pkg.sv rtl/twiddle_1024_pkg.sv \
  $(filter-out rtl/ipfb_pkg.sv rtl/twiddle_64_pkg.sv rtl/twiddle_1024_pkg.sv,$(sort $(wildcard rtl/*.sv)))

FOUR_STATE_DIR = build/checks/four_state
FOUR_STATE_MODELS = tests/models/DFFHQNx1_ASAP7_75t_L.sv tests/models/ICGx2_ASAP7_75t_L.sv $(wildcard macros/*.sv)
YOSYS_SIMCELLS = $(shell yosys-config --datdir)/simcells.v
FOUR_STATE_SYNTH = read_verilog -sv -lib $(FOUR_STATE_MODELS); \
  read_slang --ignore-assertions --top ipfb $(RTL_ORDERED); \
  synth -flatten -top ipfb; dfflegalize -cell $$_DFF_P_ x; opt_clean; \
  write_verilog -noattr -noexpr $(FOUR_STATE_DIR)/gates.v

# rtl, then generic gates
# dfflegalize turns every enable and synchronous reset into gates in front of a plain flop, because the models of
# yosys's flops with those pins take a branch on an unknown control, as the rtl does, instead of giving an unknown
four-state:
	@rm -rf $(FOUR_STATE_DIR)
	@mkdir -p $(FOUR_STATE_DIR)
	iverilog -g2012 -o $(FOUR_STATE_DIR)/rtl.vvp -s four_state_tb checks/four_state_tb.sv \
	  $(RTL_ORDERED) $(FOUR_STATE_MODELS)
	vvp -n $(FOUR_STATE_DIR)/rtl.vvp +view=rtl | tee $(FOUR_STATE_DIR)/rtl.log
	yosys -q -l $(FOUR_STATE_DIR)/synth.log -p '$(FOUR_STATE_SYNTH)'
	iverilog -g2012 -o $(FOUR_STATE_DIR)/gates.vvp -s four_state_tb checks/four_state_tb.sv \
	  $(FOUR_STATE_DIR)/gates.v $(YOSYS_SIMCELLS) $(FOUR_STATE_MODELS)
	vvp -n $(FOUR_STATE_DIR)/gates.vvp +view=gates | tee $(FOUR_STATE_DIR)/gates.log
	grep -q "^FOUR-STATE PASS (rtl)" $(FOUR_STATE_DIR)/rtl.log
	grep -q "^FOUR-STATE PASS (gates)" $(FOUR_STATE_DIR)/gates.log

check-floorplan: $(BUILD_DIR)/3_place.odb
	CHECK_DB=$(BUILD_DIR)/3_place.odb CHECK_CHAINS=$(BUILD_DIR)/scan_chains.txt \
	  $(OPENROAD) -exit -no_init checks/floorplan.tcl

# own checks on the final layout
FINAL_DB ?= $(BUILD_DIR)/final.odb
FINAL_NETLIST ?= $(BUILD_DIR)/final.v
SCAN_CHAINS ?= $(BUILD_DIR)/scan_chains.txt
CHECK_DIR = build/checks
SCAN_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*)))

check-gray-bus: $(FINAL_DB)
	@mkdir -p $(CHECK_DIR)
	CHECK_DB=$(FINAL_DB) PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -exit -no_init -threads 3 checks/gray_bus.tcl | tee $(CHECK_DIR)/gray_bus.txt
	tail -n 1 $(CHECK_DIR)/gray_bus.txt | grep -q "GRAY BUS PASS"

check-clock-tree: $(FINAL_DB)
	@mkdir -p $(CHECK_DIR)
	CHECK_DB=$(FINAL_DB) PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -exit -no_init -threads 3 checks/clock_tree.tcl | tee $(CHECK_DIR)/clock_tree.txt
	tail -n 1 $(CHECK_DIR)/clock_tree.txt | grep -q "CLOCK TREE PASS"

check-floorplan-final: $(FINAL_DB) $(SCAN_CHAINS)
	@mkdir -p $(CHECK_DIR)
	set -o pipefail; CHECK_DB=$(FINAL_DB) CHECK_CHAINS=$(SCAN_CHAINS) CHECK_UTILIZATION_MIN=53.5 CHECK_UTILIZATION=54.5 \
	  $(OPENROAD) -exit -no_init checks/floorplan.tcl | tee $(CHECK_DIR)/floorplan_final.txt

check-vt: $(FINAL_DB)
	CHECK_DB=$(FINAL_DB) $(OPENROAD) -exit -no_init checks/vt_share.tcl

scan-flush: $(FINAL_NETLIST) $(SCAN_CHAINS)
	@mkdir -p $(CHECK_DIR)/scan
	test $$(grep -c '^ *SDFH' $(FINAL_NETLIST)) -eq $$(awk '/^chain /{n+=$$4} END{print n+0}' $(SCAN_CHAINS))
	yosys -q -p '$(foreach lib,$(SCAN_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $(CHECK_DIR)/scan/cells.v'
	verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -CFLAGS -O1 --top-module scan_flush_tb \
	  -Mdir $(CHECK_DIR)/scan/obj checks/scan_flush_tb.sv $(FINAL_NETLIST) $(CHECK_DIR)/scan/cells.v \
	  tests/models/ICGx2_ASAP7_75t_L.sv macros/*.sv >$(CHECK_DIR)/scan/build.log
	$(CHECK_DIR)/scan/obj/Vscan_flush_tb +chains=$(SCAN_CHAINS) | tee $(CHECK_DIR)/scan/flush.log
	grep -q "^SCAN FLUSH PASS" $(CHECK_DIR)/scan/flush.log

# the hand-off views as make views left them; nothing here rebuilds the layout
# one session for each mode and corner, side by side, and every one of them must pass
check-views:
	@mkdir -p $(CHECK_DIR)
	for view in $(VIEW_NAMES); do \
	  CHECK_VIEW=$$view CHECK_DB=$(FINAL_DB) CHECK_DIR=$(CHECK_DIR) VIEWS_DIR=$(VIEWS_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	    LIBERTY_COPY_DIR=$(CHECK_DIR)/liberty/$$view \
	    timeout 1800 $(OPENROAD) -exit -no_init -threads 1 checks/views.tcl >$(CHECK_DIR)/views_$$view.txt 2>&1 & \
	done; wait
	status=0; for view in $(VIEW_NAMES); do \
	  cat $(CHECK_DIR)/views_$$view.txt; echo; \
	  tail -n 1 $(CHECK_DIR)/views_$$view.txt | grep -q "^VIEWS PASS" || status=1; \
	done >$(CHECK_DIR)/views.txt; cat $(CHECK_DIR)/views.txt; grep "^VIEWS " $(CHECK_DIR)/views.txt; exit $$status

power-idle:
	$(SIGNOFF) run signoff/ipfb-idle.toml -j $(THREADS) --only power -D power_run=test=sleep

power-ratio:
	$(PYTHON) checks/power_ratio.py --full build/signoff/ipfb/report.json --idle build/signoff/ipfb-idle/report.json

own-checks: four-state check-floorplan-final check-gray-bus check-clock-tree check-vt scan-flush power-idle power-ratio \
  check-views check-top port-nets

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run
signoff: finish gds
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) -j4 views NUM_CORES=3
	$(MAKE) own-checks

unit:
	tests/unit/run.sh

# figures of the integration notes, read from the hand-off views
HANDOFF_FIGURES ?= build/handoff_figures.txt

handoff-figures:
	@mkdir -p $(dir $(HANDOFF_FIGURES))
	set -o pipefail; $(PYTHON) flow/handoff_figures.py $(VIEWS_DIR) | tee $(HANDOFF_FIGURES).new
	mv $(HANDOFF_FIGURES).new $(HANDOFF_FIGURES)

# cells, area and power by class, and hold buffers by the pin they protect, of a finished run (RUN=r6)
FINAL_SPEF ?= $(BUILD_DIR)/final.spef
SIGNOFF_DIR ?= build/signoff
CELL_CLASSES_DIR ?= $(CHECK_DIR)/cell_classes
CELL_CLASSES_OUT ?= $(CELL_CLASSES_DIR)/cell_classes.txt

cell-classes:
	@mkdir -p $(CELL_CLASSES_DIR) $(dir $(CELL_CLASSES_OUT))
	set -o pipefail; OPENROAD=$(OPENROAD) PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) flow/cell_classes.py --run $(RUN) \
	  --db $(FINAL_DB) --spef $(FINAL_SPEF) --full $(SIGNOFF_DIR)/ipfb/power/instances.tsv \
	  --idle $(SIGNOFF_DIR)/ipfb-idle/power/instances.tsv --work $(CELL_CLASSES_DIR) | tee $(CELL_CLASSES_OUT)

# clock tree cells, wire and power per domain
CLOCK_FIGURES_OUT ?= $(CHECK_DIR)/clock_figures.txt

clock-figures:
	@mkdir -p $(dir $(CLOCK_FIGURES_OUT))
	set -o pipefail; CHECK_DB=$(FINAL_DB) CHECK_SPEF=$(FINAL_SPEF) CHECK_POWER=$(SIGNOFF_DIR)/ipfb/power/instances.tsv \
	  $(OPENROAD) -exit -no_init -no_splash -threads 4 flow/clock_figures.tcl | tee $(CLOCK_FIGURES_OUT)

# worst slack per interface at sign-off, and abstract less flat slack per interface at the top (RUN=r6)
INTERFACE_SLACK_OUT ?= $(CHECK_DIR)/interface_slack.txt

interface-slack:
	$(if $(RUN),,$(error interface-slack needs RUN, as in make interface-slack RUN=r6))
	@mkdir -p $(dir $(INTERFACE_SLACK_OUT))
	set -o pipefail; $(PYTHON) flow/interface_slack.py --signoff $(SIGNOFF_DIR)/ipfb --top $(CHECK_DIR)/top --run $(RUN) \
	  | tee $(INTERFACE_SLACK_OUT).new
	mv $(INTERFACE_SLACK_OUT).new $(INTERFACE_SLACK_OUT)

# port nets of the final layout against the pin capacitance of the SS view
PORT_NETS_LIB ?= ipfb_func_slow.lib

port-nets:
	@mkdir -p $(CHECK_DIR)
	set -o pipefail; CHECK_DB=$(FINAL_DB) CHECK_SPEF=$(BUILD_DIR)/final.spef CHECK_LIB=$(VIEWS_DIR)/$(PORT_NETS_LIB) \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -exit -no_init -threads 3 flow/port_nets.tcl | tee $(CHECK_DIR)/port_nets.txt
