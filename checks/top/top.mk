# the block's hand-off views placed, routed and timed in a small top
TOP_VIEWS_DIR ?= $(VIEWS_DIR)
TOP_DIR = $(CHECK_DIR)/top
TOP_CASES = func_slow func_fast shift_slow shift_fast
TOP_SCRIPTS = $(PROJECT_DIR)/checks/top
TIME_CMD ?= /usr/bin/time
STA ?= sta

.PHONY: check-top

# The timing sessions run side by side, one thread each, and write their results whatever happens. The
# comparison then fails on any session that did not finish, so a session's own exit status is not used.
check-top:
	@rm -rf $(TOP_DIR)
	@mkdir -p $(TOP_DIR)
	$(PYTHON) $(TOP_SCRIPTS)/make_top.py $(TOP_VIEWS_DIR)/ipfb.lef $(TOP_DIR)/ipfb_top.v $(TOP_DIR)/ports.txt
	PLATFORM_DIR=$(PLATFORM_DIR) TOP_WORK_DIR=$(TOP_DIR) TOP_LEF=$(TOP_VIEWS_DIR)/ipfb.lef \
	  $(TIME_CMD) -f "%e s %M kB" -o $(TOP_DIR)/route.time \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(TOP_DIR)/route.txt $(TOP_SCRIPTS)/place_route.tcl >/dev/null
	$(PYTHON) $(TOP_SCRIPTS)/join_spef.py $(TOP_DIR)/ipfb_top.spef $(TOP_VIEWS_DIR)/final.spef $(TOP_DIR)/ipfb_joined.spef
	printf '%s\n' $(foreach case,$(TOP_CASES),abstract_$(case) flat_$(case)) | \
	  xargs -P $(THREADS) -I{} sh -c 'name={}; way=$${name%%_*}; case=$${name#*_}; \
	    PLATFORM_DIR=$(PLATFORM_DIR) TOP_WORK_DIR=$(TOP_DIR) TOP_VIEWS_DIR=$(TOP_VIEWS_DIR) \
	    TOP_SDC=$(TOP_SCRIPTS)/top.sdc LIBERTY_COPY_DIR=$(TOP_DIR)/liberty/{} TOP_WAY=$$way TOP_MODE=$${case%_*} TOP_CORNER=$${case#*_} \
	    timeout 3600 $(TIME_CMD) -f "%e s %M kB" -o $(TOP_DIR)/{}.time \
	    $(STA) -no_init -exit $(TOP_SCRIPTS)/timing.tcl >$(TOP_DIR)/{}.log 2>&1' || true
	set -o pipefail; $(PYTHON) $(TOP_SCRIPTS)/compare.py $(TOP_DIR) --cases $(TOP_CASES) | tee $(TOP_DIR)/top.txt
