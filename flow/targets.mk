# TARGETS BEYOND SIGN-OFF
CHECK_DB ?= $(BUILD)/flow/6_final.odb
CLOCK_REPORT ?= $(BUILD)/flow/clock_tree.txt
BANK_LOG ?= $(BUILD)/bank/depth3.log
TARGETS_DIR := $(BUILD)/targets
TARGETS_OPENROAD := openroad -exit -no_init -no_splash -threads 2
# The hold count is made at the ECO's hold uncertainty, on the base database too
HOLD_SDC ?= constraints/eco_func.sdc
HOLD_SPEF_SS ?=
HOLD_SPEF_FF ?=

.PHONY: targets targets-catches hold-count hold-count-catches data-slew FORCE
FORCE:

# Read again on every run, since CHECK_DB may name an older database than the last
$(TARGETS_DIR)/figures.txt: FORCE
	@mkdir -p $(TARGETS_DIR)
	CHECK_DB=$(abspath $(CHECK_DB)) TARGETS_FIGURES=$@ $(TARGETS_OPENROAD) -log $(TARGETS_DIR)/figures.log flow/targets.tcl \
	  > /dev/null 2>&1 || { grep -E "FAIL|ERROR" $(TARGETS_DIR)/figures.log; rm -f $@; exit 1; }

# The bank log comes from 'make unit-bank'
targets: $(TARGETS_DIR)/figures.txt
	python3 flow/targets.py --figures $< --clock-report $(CLOCK_REPORT) --bank-log $(BANK_LOG)

targets-catches: $(TARGETS_DIR)/figures.txt
	@python3 flow/targets.py --figures $< --clock-report tests/cases/targets/clock_unparsed.txt \
	  --bank-log tests/cases/bank_latency_bad.log > $(TARGETS_DIR)/case.log 2>&1; \
	  status=$$?; grep FAIL $(TARGETS_DIR)/case.log; \
	  test $$status -eq 1 || { echo "the targets passed a bad clock report"; exit 1; }
	@grep -q "^FAIL unparsed line 3 of tests/cases/targets/clock_unparsed.txt" $(TARGETS_DIR)/case.log \
	  || { echo "the unparsed clock line was not reported"; exit 1; }
	@grep -q "^bank_rmw_cycles .* FAIL$$" $(TARGETS_DIR)/case.log || { echo "the bank miss was not reported"; exit 1; }
	@echo "tests/cases/targets/clock_unparsed.txt and tests/cases/bank_latency_bad.log: caught"

# One corner a session; both run even when the first misses
hold-count:
	@mkdir -p $(TARGETS_DIR)
	@status=0; for corner in SS FF; do \
	  spef=$$([ $$corner = SS ] && echo "$(HOLD_SPEF_SS)" || echo "$(HOLD_SPEF_FF)"); \
	  CHECK_DB=$(abspath $(CHECK_DB)) HOLD_CORNER=$$corner HOLD_SDC=$(abspath $(HOLD_SDC)) HOLD_SPEF=$$spef \
	    $(TARGETS_OPENROAD) -log $(TARGETS_DIR)/hold_$$corner.log flow/hold_count.tcl > /dev/null 2>&1 || status=1; \
	  grep -E "^(ran|  clocks|not run|hold|FAIL)|ERROR" $(TARGETS_DIR)/hold_$$corner.log \
	    || { echo "FAIL hold count at $$corner printed nothing"; status=1; }; \
	done; exit $$status

# Parasitics of another design read without error, and must not pass as the routed base's
hold-count-catches:
	@mkdir -p $(TARGETS_DIR)
	@CHECK_DB=$(abspath $(CHECK_DB)) HOLD_CORNER=FF HOLD_SDC=$(abspath $(HOLD_SDC)) \
	  HOLD_SPEF=tests/cases/targets/foreign.spef $(TARGETS_OPENROAD) flow/hold_count.tcl > $(TARGETS_DIR)/hold_case.log 2>&1 \
	  && { echo "the hold count accepted parasitics of another design"; exit 1; } || true
	@grep "^FAIL" $(TARGETS_DIR)/hold_case.log
	@grep -q "^FAIL tests/cases/targets/foreign.spef leaves" $(TARGETS_DIR)/hold_case.log \
	  || { echo "the foreign parasitics were not reported"; exit 1; }
	@echo "tests/cases/targets/foreign.spef: caught"

# DATA-NET TRANSITION
# The late change's 75 ps on data nets, with the frozen clock tree held to the base's 100 ps, at each corner in
# a session of its own (flow/data_slew.tcl). On the base database the same count gives the data nets between
# 75 and 100 ps, and fails.
SLEW_SDC ?= constraints/eco_func.sdc
SLEW_SPEF ?= $(BUILD)/flow/6_final.spef
SLEW_CORNERS ?= SS TT FF
data-slew:
	@mkdir -p $(TARGETS_DIR)
	@status=0; for corner in $(SLEW_CORNERS); do \
	  CHECK_DB=$(abspath $(CHECK_DB)) SLEW_CORNER=$$corner SLEW_SDC=$(abspath $(SLEW_SDC)) SLEW_SPEF=$(abspath $(SLEW_SPEF)) \
	    SLEW_LIMIT_PS=75 SLEW_CLOCK_LIMIT_PS=100 \
	    $(TARGETS_OPENROAD) -log $(TARGETS_DIR)/slew_$$corner.log flow/data_slew.tcl > /dev/null 2>&1 || status=1; \
	  grep -E "^(ran|  clock|not run|data|clock|FAIL)|ERROR" $(TARGETS_DIR)/slew_$$corner.log \
	    || { echo "FAIL data-net transition at $$corner printed nothing"; status=1; }; \
	done; exit $$status
