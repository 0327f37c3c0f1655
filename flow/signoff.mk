SIGNOFF_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SIGNOFF_BUILD := $(SIGNOFF_HOME)/build
HANDOFF := $(SIGNOFF_BUILD)/handoff

.PHONY: signoff signoff-strip signoff-top signoff-own signoff-strip-own signoff-top-own handoff handoff-cases cell-count \
        signoff-top-scan signoff-top-flat signoff-top-bus signoff-reset signoff-latency signoff-cells \
        strip-check-final top-check-final top-views

# Both levels from the checkout to GDS, the sign-off command at each level
# (its figures recorded in runs/signoff.csv),
# and the project's own checks. Run it with make -k, so that every check runs
# and the failures are listed together. Only SIGNOFF PASS at both levels and
# every own check passing sign the design off.
signoff: signoff-strip signoff-top signoff-own

define signoff_level
	signoff run signoff/$(1).toml --record | tee $(SIGNOFF_BUILD)/signoff_$(1).log
	grep -q '^SIGNOFF PASS' $(SIGNOFF_BUILD)/signoff_$(1).log
endef

signoff-strip: strip-views strip-gds
	$(call signoff_level,lde_strip)

# the top's levels check needs the partition's whole run first
signoff-top: top-final top-gds | signoff-strip
	$(call signoff_level,clackamas_lde)

signoff-own: signoff-strip-own signoff-top-own

# scan shift through the partition's chains and its floorplan rules, routed
signoff-strip-own: strip-check-final
	bash tests/scan/run.sh strip build/lde_strip/6_final.v build/scan/lde_strip

# scan shift through all 21 chains, flat timing across both levels, the bus
# plan, the floorplan rules on the routed top, the reset simulation, the
# latencies and the cell counts. Each is a target of its own, so that make -k
# runs the others when one fails.
signoff-top-own: top-check-final signoff-top-scan signoff-top-flat signoff-top-bus signoff-reset signoff-latency signoff-cells

signoff-top-scan: top-final
	bash tests/scan/run.sh top build/clackamas_lde/6_final.v build/lde_strip/6_final.v build/scan/clackamas_lde

signoff-top-flat: top-final
	$(MAKE) flat-timing

# the bus plan reads the flat timing reports, and its measured figures are
# written anew once it passes
signoff-top-bus: top-final | signoff-top-flat
	$(MAKE) bus-plan-check
	$(MAKE) bus-plan-table

signoff-reset:
	bash tests/reset/run.sh build/reset

signoff-latency:
	bash tests/latency/run.sh build/latency

signoff-cells: top-final strip-views
	$(MAKE) cell-count

strip-check-final: $(SIGNOFF_BUILD)/lde_strip/6_final.odb
	CHECK_DB=$< CHECK_SETTINGS="$(SIGNOFF_HOME)/flow/lde_strip.mk $(SIGNOFF_HOME)/flow/lde_strip/config.mk" \
	  openroad -no_init -no_splash -exit -threads 1 $(SIGNOFF_HOME)/flow/scripts/check_floorplan.tcl

top-check-final: $(SIGNOFF_BUILD)/clackamas_lde/6_final.odb
	CHECK_DB=$< CHECK_SETTINGS=$(SIGNOFF_HOME)/flow/clackamas_lde/config.mk \
	  openroad -no_init -no_splash -exit -threads 1 $(SIGNOFF_HOME)/flow/scripts/check_floorplan.tcl

# Hand-off views of both levels: GDS, abstract, one Liberty view a corner,
# netlist, SPEF and the SDC of each mode, then every view read back into the
# tools. The summary for the release record is build/handoff/readback.txt.
# The SDC is written by the timer from each mode's constraint files, the same
# files that signoff/*.toml name, because the committed ones call the signoff
# procedures for their port budgets.
HANDOFF_MODES = func shift
HANDOFF_SDC_RUN = openroad -no_init -no_splash -exit -threads 1 $(SIGNOFF_HOME)/flow/scripts/handoff_sdc.tcl

handoff: strip-views strip-gds top-views top-gds
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/logs
	cp $(SIGNOFF_BUILD)/lde_strip/6_final.gds $(HANDOFF)/lde_strip.gds
	cp $(SIGNOFF_BUILD)/lde_strip/lde_strip.lef $(HANDOFF)/lde_strip.lef
	cp $(SIGNOFF_BUILD)/lde_strip/lde_strip_ss.lib $(SIGNOFF_BUILD)/lde_strip/lde_strip_ff.lib \
	   $(SIGNOFF_BUILD)/lde_strip/lde_strip_tt.lib $(HANDOFF)/
	cp $(SIGNOFF_BUILD)/lde_strip/6_final.v $(HANDOFF)/lde_strip.v
	cp $(SIGNOFF_BUILD)/lde_strip/6_final.spef $(HANDOFF)/lde_strip.spef
	cp $(SIGNOFF_BUILD)/clackamas_lde/6_final.gds $(HANDOFF)/clackamas_lde.gds
	cp $(SIGNOFF_BUILD)/clackamas_lde/clackamas_lde.lef $(HANDOFF)/clackamas_lde.lef
	cp $(SIGNOFF_BUILD)/clackamas_lde/clackamas_lde_ss.lib $(SIGNOFF_BUILD)/clackamas_lde/clackamas_lde_ff.lib \
	   $(SIGNOFF_BUILD)/clackamas_lde/clackamas_lde_tt.lib $(HANDOFF)/
	cp $(SIGNOFF_BUILD)/clackamas_lde/6_final.v $(HANDOFF)/clackamas_lde.v
	cp $(SIGNOFF_BUILD)/clackamas_lde/6_final.spef $(HANDOFF)/clackamas_lde.spef
	for mode in $(HANDOFF_MODES); do \
	  FLOW_HOME=$(FLOW_HOME) STRIP_BUILD=$(SIGNOFF_BUILD)/lde_strip HANDOFF_LEVEL=lde_strip \
	    HANDOFF_CONSTRAINTS=$(SIGNOFF_HOME)/constraints/lde_strip/$$mode.sdc \
	    HANDOFF_SDC=$(HANDOFF)/lde_strip_$$mode.sdc $(HANDOFF_SDC_RUN) > $(HANDOFF)/logs/sdc_lde_strip_$$mode.log 2>&1 \
	    || { tail -n 20 $(HANDOFF)/logs/sdc_lde_strip_$$mode.log; exit 1; }; \
	  $(TOP_ENV) HANDOFF_LEVEL=clackamas_lde \
	    HANDOFF_CONSTRAINTS="$(SIGNOFF_HOME)/constraints/clackamas_lde/$$mode.sdc $(SIGNOFF_HOME)/constraints/clackamas_lde/partition_outputs.sdc" \
	    HANDOFF_SDC=$(HANDOFF)/clackamas_lde_$$mode.sdc $(HANDOFF_SDC_RUN) > $(HANDOFF)/logs/sdc_clackamas_lde_$$mode.log 2>&1 \
	    || { tail -n 20 $(HANDOFF)/logs/sdc_clackamas_lde_$$mode.log; exit 1; }; \
	done
	FLOW_HOME=$(FLOW_HOME) bash $(SIGNOFF_HOME)/flow/scripts/handoff_readback.sh $(HANDOFF)

# every bad view must make the readback fail for its own reason
handoff-cases: handoff
	FLOW_HOME=$(FLOW_HOME) bash $(SIGNOFF_HOME)/tests/handoff/run.sh $(HANDOFF) $(SIGNOFF_BUILD)/handoff_cases

# placed instances of both routed levels by kind
cell-count:
	for db in $(SIGNOFF_BUILD)/lde_strip/6_final.odb $(SIGNOFF_BUILD)/clackamas_lde/6_final.odb; do \
	  echo "$$db:"; \
	  CELLS_DB=$$db openroad -no_init -no_splash -exit -threads 1 $(SIGNOFF_HOME)/flow/scripts/report_cells.tcl | grep '^cells' || exit 1; \
	done
