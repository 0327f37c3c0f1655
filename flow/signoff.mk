SIGNOFF_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SIGNOFF_BUILD := $(SIGNOFF_HOME)/build
HANDOFF := $(SIGNOFF_BUILD)/handoff

.PHONY: signoff signoff-strip signoff-top signoff-own signoff-strip-own signoff-top-own handoff handoff-cases cell-count \
        signoff-top-scan signoff-top-flat signoff-top-bus signoff-reset signoff-latency signoff-cells \
        strip-check-final top-check-final renew-views

# Both levels from the checkout to GDS, the sign-off command at each level
# and the project's own checks. Run it with make -k, so that every check runs
# and the failures are listed together. Only SIGNOFF PASS at both levels and
# every own check passing sign the design off. Sign-off compares its figures
# with runs/signoff.csv and the views it is given with those under views/.
# RECORD names the configurations whose record is rewritten from the run
# instead (RECORD="lde_strip clackamas_lde"), which only a release run does,
# and the record is then committed.
signoff: signoff-strip signoff-top signoff-own

RECORD ?=
ifeq ($(strip $(RECORD)),1)
$(error RECORD takes the names of the configurations to record, for example RECORD="lde_strip clackamas_lde")
endif

# A level's run never stops make, and its verdict is judged by a target of
# its own, so that the top's sign-off runs even when the partition's fails
# (its levels check then reports the partition).
define signoff_run
	signoff run signoff/$(1).toml $(if $(filter $(1),$(RECORD)),--record) | tee $(SIGNOFF_BUILD)/signoff_$(1).log || true
endef
define signoff_verdict
	grep -q '^SIGNOFF PASS' $(SIGNOFF_BUILD)/signoff_$(1).log
endef

.PHONY: signoff-strip-run signoff-top-run
signoff-strip: signoff-strip-run
	$(call signoff_verdict,lde_strip)

signoff-top: signoff-top-run
	$(call signoff_verdict,clackamas_lde)

# each level with the views that it hands off, which the rebuilt check
# compares with the committed ones
signoff-strip-run: strip-views strip-sdc strip-gds
	$(call signoff_run,lde_strip)

# the top's levels check reads the partition's whole run
signoff-top-run: top-final top-gds top-views top-sdc | signoff-strip-run
	$(call signoff_run,clackamas_lde)

signoff-own: signoff-strip-own signoff-top-own

# scan shift through the partition's chains, its floorplan rules and clock
# slew, routed, and the bad cases of these checks
signoff-strip-own: strip-check-final strip-clock-slew strip-own-cases
	bash tests/scan/run.sh strip build/lde_strip/6_final.v build/scan/lde_strip

# scan shift through all 21 chains, flat timing across both levels, the bus
# plan, the floorplan rules on the routed top, the reset simulation, the
# latencies and the cell counts. Each is a target of its own, so that make -k
# runs the others when one fails.
signoff-top-own: top-check-final top-clock-slew signoff-top-scan signoff-top-flat signoff-top-bus signoff-reset signoff-latency signoff-cells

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
# netlist, SPEF and the SDC of each mode, copied from the levels' builds, then
# every view read back into the tools. The read-back compares its
# unconstrained endpoints with the flat timing reports of the same build,
# which it runs first. The summary for the release record is
# build/handoff/readback.txt.
HANDOFF_LEVELS = lde_strip clackamas_lde
HANDOFF_MODES = func shift
HANDOFF_CORNERS = ss ff tt
# the small views, committed under views/ and compared by sign-off
small_views = $(SIGNOFF_BUILD)/$(1)/$(1).lef \
              $(foreach corner,$(HANDOFF_CORNERS),$(SIGNOFF_BUILD)/$(1)/$(1)_$(corner).lib) \
              $(foreach mode,$(HANDOFF_MODES),$(SIGNOFF_BUILD)/$(1)/$(1)_$(mode).sdc)
HANDOFF_SMALL = $(foreach level,$(HANDOFF_LEVELS),$(call small_views,$(level)))

handoff: strip-views strip-sdc strip-gds top-final top-views top-sdc top-gds | signoff-top-flat
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/logs
	cp $(HANDOFF_SMALL) $(HANDOFF)/
	for level in $(HANDOFF_LEVELS); do \
	  cp $(SIGNOFF_BUILD)/$$level/6_final.gds $(HANDOFF)/$$level.gds; \
	  cp $(SIGNOFF_BUILD)/$$level/6_final.v $(HANDOFF)/$$level.v; \
	  cp $(SIGNOFF_BUILD)/$$level/6_final.spef $(HANDOFF)/$$level.spef; \
	done
	FLOW_HOME=$(FLOW_HOME) HANDOFF_FLAT=$(FLAT_BUILD) bash $(SIGNOFF_HOME)/flow/scripts/handoff_readback.sh $(HANDOFF)

# The committed views of the configurations that RECORD names renewed from
# the build, in a release run together with their record (make -k
# renew-views signoff RECORD=...), and then committed. GDS, netlists and
# SPEF stay in the build.
renew-views: $(if $(filter lde_strip,$(RECORD)),strip-views strip-sdc) \
             $(if $(filter clackamas_lde,$(RECORD)),top-views top-sdc)
	$(if $(strip $(RECORD)),,$(error renew-views needs RECORD))
	$(if $(filter $(HANDOFF_LEVELS),$(RECORD)),cp $(foreach level,$(filter $(HANDOFF_LEVELS),$(RECORD)),$(call small_views,$(level))) $(SIGNOFF_HOME)/views/)

# every bad view must make the readback fail for its own reason
handoff-cases: handoff
	FLOW_HOME=$(FLOW_HOME) HANDOFF_FLAT=$(FLAT_BUILD) bash $(SIGNOFF_HOME)/tests/handoff/run.sh $(HANDOFF) $(SIGNOFF_BUILD)/handoff_cases

# placed instances of both routed levels by kind
cell-count:
	for db in $(SIGNOFF_BUILD)/lde_strip/6_final.odb $(SIGNOFF_BUILD)/clackamas_lde/6_final.odb; do \
	  echo "$$db:"; \
	  CELLS_DB=$$db openroad -no_init -no_splash -exit -threads 1 $(SIGNOFF_HOME)/flow/scripts/report_cells.tcl | grep '^cells' || exit 1; \
	done
