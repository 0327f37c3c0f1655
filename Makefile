SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

export FLOW_HOME ?= /opt/orfs/flow

# every openroad and yosys run of the flow uses this many threads, so that
# runs repeat exactly
NUM_CORES ?= 8

# A stage depends on content stamps of its scripts and inputs, whose dates
# change only with the files' content, so that a new checkout over an old
# build reruns only the stages whose inputs changed.
STAMP_DIR := $(CURDIR)/build/stamps
content = $(patsubst $(CURDIR)/%,$(STAMP_DIR)/%.md5,$(abspath $(1)))

$(STAMP_DIR)/%.md5: $(CURDIR)/% stamp-force
	@bash $(CURDIR)/flow/stamp.sh $@ $<

.PHONY: stamp-force

include $(sort $(wildcard $(CURDIR)/flow/*.mk))

.PHONY: help
help:
	@echo "partition lde_strip:   strip-synth strip-count strip-floorplan strip-pdn strip-scan strip-place strip-report"
	@echo "                       strip-ir strip-early strip-cts strip-grt strip-route strip-final strip-gds strip-views"
	@echo "                       strip-sdc strip-image strip-clean"
	@echo "top clackamas_lde:     top-synth top-floorplan top-place top-check top-check-cases top-cts top-grt top-route"
	@echo "                       top-final top-gds top-views top-sdc top-image top-clean"
	@echo "both levels:           flat-timing bus-plan-check signoff (with -k) handoff handoff-cases"
	@echo "release run:           renew-views signoff RECORD=\"NAME ...\" (renews the named configurations' views and record), and commit both"
	@echo "checks on a landing:   ci"

# checks on every landing: sign-off's function groups with coverage at both
# levels, the latency test and the reset simulation, side by side, then the
# partition through placement with the flow's own checks, sign-off's early
# checks on the placed partition and the synthesized top, and the floorplan
# rules on the placed partition
CI_OUT := build/ci
CI_FUNCTION = lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-function-strip ci-function-top ci-latency ci-reset ci-flow
ci:
	$(MAKE) -j4 --output-sync=target ci-function-strip ci-function-top ci-latency ci-reset
	$(MAKE) ci-flow
	@echo "ci passed: function, coverage and mutants at both levels, latency, reset, partition flow, early checks"

ci-function: ci-function-strip ci-function-top ci-latency

ci-function-strip:
	signoff run signoff/lde_strip.toml --only $(CI_FUNCTION) --out $(CI_OUT)/lde_strip_function

ci-function-top:
	signoff run signoff/clackamas_lde.toml --only $(CI_FUNCTION) --out $(CI_OUT)/clackamas_lde_function

ci-latency:
	bash tests/latency/run.sh $(CI_OUT)/latency

# four-state reset simulation, and its bad case with a clock gate that stays
# closed in reset, which must fail
ci-reset:
	bash tests/reset/run.sh $(CI_OUT)/reset
	! bash tests/reset/run.sh $(CI_OUT)/reset_bad tests/cases/reset/clock_gate.sv > $(CI_OUT)/reset_bad.log
	grep -q 'RESET FAIL' $(CI_OUT)/reset_bad.log

# a constraint that matches nothing is only a warning in the timer, so the
# report stage's log is searched for it
ci-flow:
	$(MAKE) strip-report
	! grep -E 'WARNING STA-[0-9]+\].*not found' build/lde_strip/logs/3_5_report.log
	signoff run signoff/lde_strip.toml --early build/lde_strip/3_place.odb --out $(CI_OUT)/lde_strip_early
	$(MAKE) strip-check-cases top-check-spare-cases
	$(MAKE) top-check-strip
	$(MAKE) top-synth
	signoff run signoff/clackamas_lde.toml --early build/clackamas_lde/1_synth.v --out $(CI_OUT)/clackamas_lde_early
