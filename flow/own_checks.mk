OWN_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
OWN_BUILD := $(OWN_HOME)/build
OWN_SCRIPTS := $(OWN_HOME)/flow/scripts

.PHONY: strip-own-cases strip-clock-slew top-clock-slew clock-slew-cases strip-check-cases top-check-spare-cases scan-cases

# Clock pin slew on the routed layout, both modes at SS and TT. The limit
# (ps) is sign-off's typical-corner limit for the kit, held at SS as well,
# since the tree is built to meet it at the slow corner.
CLOCK_SLEW_LIMIT_PS = 60
CLOCK_SLEW_RUNS = func_SS shift_SS func_TT shift_TT

# one level: its build folder, and more of the environment
define clock_slew
	@mkdir -p $(OWN_BUILD)/clock_slew
	@status=0; for run in $(CLOCK_SLEW_RUNS); do \
	  log=$(OWN_BUILD)/clock_slew/$(notdir $(1))_$$run.log; \
	  FLOW_HOME=$(FLOW_HOME) CLOCK_SLEW_DB=$(1)/6_final.odb CLOCK_SLEW_SPEF=$(1)/6_final.spef \
	    CLOCK_SLEW_MODE=$${run%_*} CLOCK_SLEW_CORNER=$${run#*_} CLOCK_SLEW_LIMIT_PS=$(CLOCK_SLEW_LIMIT_PS) $(2) \
	    openroad -no_init -no_splash -exit -threads 1 $(OWN_SCRIPTS)/check_clock_slew.tcl > $$log 2>&1 || true; \
	  grep -E '^(clock_slew|FAIL|PASS)' $$log || echo "FAIL clock_slew: no verdict in $$log"; \
	  grep -q '^PASS clock_slew' $$log || status=1; \
	done; exit $$status
endef

strip-clock-slew: $(OWN_BUILD)/lde_strip/6_final.odb
	$(call clock_slew,$(OWN_BUILD)/lde_strip)

top-clock-slew: $(OWN_BUILD)/clackamas_lde/6_final.odb $(OWN_BUILD)/lde_strip/lde_strip_ss.lib $(OWN_BUILD)/lde_strip/lde_strip_tt.lib
	$(call clock_slew,$(OWN_BUILD)/clackamas_lde,STRIP_LIB_SS=$(OWN_BUILD)/lde_strip/lde_strip_ss.lib STRIP_LIB_TT=$(OWN_BUILD)/lde_strip/lde_strip_tt.lib)

# every bad input must make the clock slew check fail for its own reason
clock-slew-cases: $(OWN_BUILD)/lde_strip/6_final.odb
	FLOW_HOME=$(FLOW_HOME) CLOCK_SLEW_LIMIT_PS=$(CLOCK_SLEW_LIMIT_PS) bash $(OWN_HOME)/tests/cases/clock_slew/run.sh $(OWN_BUILD)/lde_strip $(OWN_BUILD)/clock_slew_cases

# the floorplan rules' partition cases on the placed partition
strip-check-cases: $(OWN_BUILD)/lde_strip/3_place.odb
	CHECK_DB=$< CHECK_LEVEL=lde_strip bash $(OWN_HOME)/tests/cases/check_floorplan/run.sh

# the spare rule's top cases on a small top made for them
top-check-spare-cases:
	mkdir -p $(OWN_BUILD)/clackamas_lde/check_cases
	CASE_OUTPUT=$(OWN_BUILD)/clackamas_lde/check_cases/small_top.odb FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -no_splash -exit -threads 1 $(OWN_HOME)/tests/cases/check_floorplan/small_top.tcl \
	  > $(OWN_BUILD)/clackamas_lde/check_cases/small_top.log 2>&1 \
	  || { tail -n 20 $(OWN_BUILD)/clackamas_lde/check_cases/small_top.log; exit 1; }
	CHECK_DB=$(OWN_BUILD)/clackamas_lde/check_cases/small_top.odb CHECK_RULE=spares \
	  bash $(OWN_HOME)/tests/cases/check_floorplan/run.sh

# the scan check's bad cases on the routed partition's netlist
scan-cases: $(OWN_BUILD)/lde_strip/6_final.odb
	bash $(OWN_HOME)/tests/cases/scan/run.sh $(OWN_BUILD)/lde_strip/6_final.v $(OWN_BUILD)/scan/cases

# the bad cases of the checks above that need the routed partition
strip-own-cases: clock-slew-cases scan-cases strip-check-cases
