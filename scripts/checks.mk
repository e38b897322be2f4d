# Dickite-BPU project checks

# Databases of later stages
CTS_DB ?= $(OUT)/cts.odb
FINAL_DB ?= $(OUT)/final.odb
FINAL_NETLIST ?= $(OUT)/final.v
FINAL_SPEF_SS ?=
FINAL_SPEF_FF ?=
FINAL_SPEF_TT ?=

# Inputs of every check
SCAN_CHECK_NETLIST ?= $(FINAL_NETLIST)
SCAN_CHAIN_REPORT ?= $(REPORTS)/scan_chains.txt
SLVT_DB ?= $(FINAL_DB)
FLOORPLAN_REPORT ?= $(BASE_FLOORPLAN_REPORT)
BASE_PINS_DB ?= $(BUILD)/final.odb
SHORT_PINS_DB ?= $(BUILD)/short/final.odb
SKEW_DB ?= $(FINAL_DB)
POWER_NETLIST ?= $(FINAL_NETLIST)
POWER_DB ?= $(FINAL_DB)
POWER_SPEF ?= $(FINAL_SPEF_TT)

CHECK_THREADS ?= 2
CHECKS_DIR := $(OUT)/checks
PROJECT_CHECKS := scan slvt utilization pins skew idle-power

.PHONY: $(foreach check,$(PROJECT_CHECKS),check-$(check) check-$(check)-fault) project-checks project-checks-fault

project-checks: $(foreach check,$(PROJECT_CHECKS),check-$(check))
project-checks-fault: $(foreach check,$(PROJECT_CHECKS),check-$(check)-fault)

# A fault twin passes only when its check fails with a miss (status 1), not when it cannot run
define expect_miss
	status=$$?; if [ $$status -ne 1 ]; then echo "$@: the check gave status $$status on the bad input, not a miss"; exit 1; fi; \
	echo "$@: the check failed on the bad input, as it should"
endef

# Shift patterns through every chain of the netlist
check-scan:
	$(PYTHON) scripts/scan_shift.py $(SCAN_CHECK_NETLIST) $(SCAN_CHAIN_REPORT) $(CHECKS_DIR)/scan

check-scan-fault:
	@$(PYTHON) scripts/scan_shift.py $(SCAN_CHECK_NETLIST) $(SCAN_CHAIN_REPORT) $(CHECKS_DIR)/scan_fault --fault; \
	$(expect_miss)

# Count the SLVT share of the standard cells
check-slvt:
	@mkdir -p $(LOGS)
	@CHECK_DB=$(SLVT_DB) $(OPENROAD) -log $(LOGS)/check_slvt.log scripts/check_slvt.tcl > /dev/null; status=$$?; \
	grep -E "^(Fault|check_slvt)" $(LOGS)/check_slvt.log; exit $$status

check-slvt-fault:
	@mkdir -p $(LOGS)
	@CHECK_DB=$(SLVT_DB) CHECK_FAULT=1 $(OPENROAD) -log $(LOGS)/check_slvt_fault.log scripts/check_slvt.tcl > /dev/null; \
	status=$$?; grep -E "^(Fault|check_slvt)" $(LOGS)/check_slvt_fault.log; (exit $$status); $(expect_miss)

# Recount the starting utilization of both outlines
check-utilization:
	$(PYTHON) scripts/check_utilization.py $(FLOORPLAN_REPORT)

check-utilization-fault:
	@$(PYTHON) scripts/check_utilization.py $(FLOORPLAN_REPORT) --fault; $(expect_miss)

# Check pin sides, the top strip and the shapes across outlines
check-pins:
	@mkdir -p $(LOGS)
	@BASE_PINS_DB=$(BASE_PINS_DB) SHORT_PINS_DB=$(SHORT_PINS_DB) \
	    $(OPENROAD) -log $(LOGS)/check_pins.log scripts/check_pins.tcl > /dev/null; status=$$?; \
	grep -E "^(FAIL|Fault|check_pins)" $(LOGS)/check_pins.log; exit $$status

check-pins-fault:
	@mkdir -p $(LOGS)
	@for fault in west_pin north_order; do \
	    BASE_PINS_DB=$(BASE_PINS_DB) SHORT_PINS_DB=$(SHORT_PINS_DB) CHECK_FAULT=$$fault \
	        $(OPENROAD) -log $(LOGS)/check_pins_$$fault.log scripts/check_pins.tcl > /dev/null; \
	    status=$$?; grep -E "^(FAIL|Fault|check_pins: FAIL)" $(LOGS)/check_pins_$$fault.log; (exit $$status); \
	    $(expect_miss); \
	done

# Measure clock skew at the SS, FF and TT corners
check-skew:
	CHECK_DB=$(SKEW_DB) SKEW_LOG_DIR=$(LOGS) NUM_THREADS=$(CHECK_THREADS) SKEW_SPEF_SS=$(FINAL_SPEF_SS) \
	    SKEW_SPEF_FF=$(FINAL_SPEF_FF) SKEW_SPEF_TT=$(FINAL_SPEF_TT) scripts/check_skew.sh

check-skew-fault:
	@CHECK_DB=$(SKEW_DB) SKEW_LOG_DIR=$(LOGS)/skew_fault NUM_THREADS=$(CHECK_THREADS) CHECK_FAULT=1 \
	    SKEW_SPEF_SS=$(FINAL_SPEF_SS) SKEW_SPEF_FF=$(FINAL_SPEF_FF) SKEW_SPEF_TT=$(FINAL_SPEF_TT) \
	    scripts/check_skew.sh; $(expect_miss)
	@mkdir -p $(LOGS)/skew_fault_spef
	@{ cat $(FINAL_SPEF_SS); printf '\n*D_NET no_such_net 1.0\n*CONN\n*I no_such_cell:A I\n*END\n'; } \
	    > $(LOGS)/skew_fault_spef/unmatched.spef
	@CHECK_DB=$(SKEW_DB) SKEW_LOG_DIR=$(LOGS)/skew_fault_spef NUM_THREADS=$(CHECK_THREADS) \
	    SKEW_SPEF_SS=$(LOGS)/skew_fault_spef/unmatched.spef SKEW_SPEF_FF=$(FINAL_SPEF_FF) \
	    SKEW_SPEF_TT=$(FINAL_SPEF_TT) scripts/check_skew.sh; status=$$?; \
	if [ $$status -ne 2 ]; then echo "$@: a SPEF with an unknown net gave status $$status, not 2"; exit 1; fi; \
	echo "$@: the check refused a SPEF with an unknown net, as it should"

# Compare idle and full-load standard-cell power from the testbench's activity
check-idle-power:
	$(PYTHON) scripts/idle_power.py --netlist $(POWER_NETLIST) --db $(POWER_DB) --sdc $(FUNC_SDC) \
	    $(if $(POWER_SPEF),--spef $(POWER_SPEF)) --work $(CHECKS_DIR)/power --threads $(CHECK_THREADS)

check-idle-power-fault:
	@$(PYTHON) scripts/idle_power.py --netlist $(POWER_NETLIST) --db $(POWER_DB) --sdc $(FUNC_SDC) \
	    $(if $(POWER_SPEF),--spef $(POWER_SPEF)) --work $(CHECKS_DIR)/power --threads $(CHECK_THREADS) --fault; \
	$(expect_miss)

# Report the resteer loop, the F1 read path and the ic_* paths of the routed block at SS and FF
REVIEW_DB ?= $(FINAL_DB)
REVIEW_SPEF_SS ?= $(FINAL_SPEF_SS)
REVIEW_SPEF_FF ?= $(FINAL_SPEF_FF)
REVIEW_OUT ?= $(CHECKS_DIR)/review
review_paths = REVIEW_DB=$(REVIEW_DB) REVIEW_SPEF_FF=$(REVIEW_SPEF_FF) REVIEW_THREADS=$(CHECK_THREADS) \
	NUM_THREADS=$(CHECK_THREADS) $(OPENROAD) scripts/review_paths.tcl

.PHONY: check-review-paths check-review-paths-fault

check-review-paths:
	@mkdir -p $(REVIEW_OUT)
	@REVIEW_SPEF_SS=$(REVIEW_SPEF_SS) REVIEW_SUMMARY=$(REVIEW_OUT)/summary.txt $(review_paths) \
	    > $(REVIEW_OUT)/review_paths.log 2>&1; status=$$?; \
	grep -E "^(Fault|review_paths)" $(REVIEW_OUT)/review_paths.log; \
	if ! grep -qE "^review_paths: (PASS|FAIL)" $(REVIEW_OUT)/review_paths.log; then \
	    echo "review_paths: FAIL, stopped without a result (status $$status)"; exit 2; fi; \
	exit $$status

check-review-paths-fault:
	@mkdir -p $(REVIEW_OUT)
	@REVIEW_SPEF_SS=$(REVIEW_SPEF_SS).missing REVIEW_SUMMARY=$(REVIEW_OUT)/fault_spef.txt $(review_paths) \
	    > $(REVIEW_OUT)/fault_spef.log 2>&1; status=$$?; grep -E "^review_paths" $(REVIEW_OUT)/fault_spef.log; \
	if [ $$status -ne 2 ]; then echo "$@: a missing SPEF gave status $$status, not 2"; exit 1; fi
	@REVIEW_SPEF_SS=$(REVIEW_SPEF_SS) REVIEW_SUMMARY=$(REVIEW_OUT)/fault_summary.txt REVIEW_FAULT=1 $(review_paths) \
	    > $(REVIEW_OUT)/fault.log 2>&1; status=$$?; grep -E "^(Fault|review_paths)" $(REVIEW_OUT)/fault.log; \
	(exit $$status); $(expect_miss); \
	if awk 'NR > 1 && $$NF != "miss" {found = 1} END {exit !found}' $(REVIEW_OUT)/fault_summary.txt; then \
	    echo "$@: a group met its limit with the fault"; exit 1; fi
