FLAT_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLAT_BUILD := $(FLAT_HOME)/build/flat_timing
FLAT_SCRIPTS := $(FLAT_HOME)/flow/scripts

# both levels as routed and extracted
FLAT_TOP_NETLIST ?= $(FLAT_HOME)/build/clackamas_lde/6_final.v
FLAT_TOP_SPEF ?= $(FLAT_HOME)/build/clackamas_lde/6_final.spef
FLAT_STRIP_NETLIST ?= $(FLAT_HOME)/build/lde_strip/6_final.v
FLAT_STRIP_SPEF ?= $(FLAT_HOME)/build/lde_strip/6_final.spef
FLAT_BUDGETS ?= $(FLAT_HOME)/signoff/lde_strip.toml
FLAT_SDC_EXTRA ?=

FLAT_ENV = FLOW_HOME=$(FLOW_HOME) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
           FLAT_STRIP_NETLIST=$(FLAT_STRIP_NETLIST) FLAT_STRIP_SPEF=$(FLAT_STRIP_SPEF) \
           FLAT_BUDGETS=$(FLAT_BUDGETS) FLAT_SDC_EXTRA="$(FLAT_SDC_EXTRA)"

FLAT_RUNS := $(addprefix flat-timing-,func_SS func_FF shift_SS shift_FF)

.PHONY: flat-timing flat-timing-cases $(FLAT_RUNS) bus-plan-check bus-plan-table bus-plan-cases

# one mode and one corner a run, four single-threaded runs side by side
flat-timing:
	$(MAKE) --no-print-directory -j4 -k $(FLAT_RUNS)

$(FLAT_RUNS): flat-timing-%:
	mkdir -p $(FLAT_BUILD)
	FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
	  FLAT_SDC=$(FLAT_HOME)/constraints/clackamas_lde/$(word 1,$(subst _, ,$*)).sdc \
	  FLAT_REPORT=$(FLAT_BUILD)/$*.rpt $(FLAT_ENV) \
	  sta -no_init -no_splash -threads 1 -exit $(FLAT_SCRIPTS)/flat_timing.tcl > $(FLAT_BUILD)/$*.log 2>&1 \
	  || { grep -E '^(fail|summary|run|flat_timing)' $(FLAT_BUILD)/$*.log; exit 1; }
	grep -E '^(summary|run|flat_timing)' $(FLAT_BUILD)/$*.log

# every bad input must make flat timing fail for its own reason
flat-timing-cases:
	$(FLAT_ENV) bash $(FLAT_HOME)/tests/cases/flat_timing/run.sh

# the bus plan against the routed top and the flat timing reports
BUS_PLAN_DB ?= $(FLAT_HOME)/build/clackamas_lde/6_final.odb
BUS_PLAN_DOC ?= $(FLAT_HOME)/doc/bus_plan.rst
BUS_PLAN_ENV = BUS_PLAN_DB=$(BUS_PLAN_DB) BUS_PLAN_DOC=$(BUS_PLAN_DOC) BUS_PLAN_REPORTS=$(FLAT_BUILD)

bus-plan-check:
	mkdir -p $(FLAT_BUILD)
	$(BUS_PLAN_ENV) openroad -no_init -no_splash -exit -threads 1 $(FLAT_SCRIPTS)/check_bus_plan.tcl \
	  > $(FLAT_BUILD)/bus_plan_check.log 2>&1; status=$$?; cat $(FLAT_BUILD)/bus_plan_check.log; exit $$status

# The measured figures are generated from the lines of the last passing
# check and name the run, which a release record gives as BUS_PLAN_RUN.
BUS_PLAN_MEASURED ?= $(FLAT_HOME)/doc/bus_plan_measured.rst
BUS_PLAN_RUN ?= the build of commit $(shell git -C $(FLAT_HOME) rev-parse --short HEAD)

bus-plan-table:
	python3 $(FLAT_SCRIPTS)/bus_plan_table.py $(FLAT_BUILD)/bus_plan_check.log "$(BUS_PLAN_RUN)" $(BUS_PLAN_MEASURED)

bus-plan-cases:
	$(BUS_PLAN_ENV) bash $(FLAT_HOME)/tests/cases/bus_plan/run.sh
