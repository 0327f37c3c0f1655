TOP_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOP_BUILD := $(TOP_HOME)/build/clackamas_lde
TOP_CONFIG := $(TOP_HOME)/flow/clackamas_lde/config.mk
TOP_SCRIPTS := $(TOP_HOME)/flow/scripts
TOP_SDC := $(TOP_HOME)/constraints/clackamas_lde/func.sdc
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4

STRIP_LEF ?= $(TOP_HOME)/build/lde_strip/lde_strip.lef
STRIP_LIB_SS ?= $(TOP_HOME)/build/lde_strip/lde_strip_ss.lib
STRIP_LIB_FF ?= $(TOP_HOME)/build/lde_strip/lde_strip_ff.lib
STRIP_LIB_TT ?= $(TOP_HOME)/build/lde_strip/lde_strip_tt.lib

TOP_ENV = TOP_CONFIG=$(TOP_CONFIG) TOP_BUILD=$(TOP_BUILD) TOP_HOME=$(TOP_HOME) \
          FLOW_HOME=$(FLOW_HOME) STRIP_LEF=$(STRIP_LEF) \
          STRIP_LIB_SS=$(STRIP_LIB_SS) STRIP_LIB_FF=$(STRIP_LIB_FF) STRIP_LIB_TT=$(STRIP_LIB_TT)
TOP_OPENROAD = $(TOP_ENV) openroad -no_init -no_splash -exit -threads $(NUM_CORES)

# synthesis by the stock flow, with lde_strip as a black box
TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) \
           WORK_HOME=$(TOP_BUILD)/orfs NUM_CORES=$(NUM_CORES) STRIP_LEF=$(STRIP_LEF)
TOP_YOSYS_NETLIST = $(TOP_BUILD)/orfs/results/asap7/clackamas_lde/base/1_2_yosys.v
# the platform list is repeated on the command line because the platform
# overwrites the variable, and DFFHQx4 is added because it has no scan twin
TOP_SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TOP_RTL = $(wildcard $(TOP_HOME)/rtl/common/*.sv $(TOP_HOME)/rtl/strip/*.sv $(TOP_HOME)/rtl/top/*.sv)

# Stamps change only with the content of a stage's scripts, settings and
# input views, so that a new checkout over an old build reruns only what
# changed. Every stage after the floorplan also reads the constraints and the
# partition's timing views.
TOP_STAMPS = $(TOP_BUILD)/stamps
TOP_STAMP = bash $(TOP_HOME)/flow/stamp.sh $@ --settings $(TOP_CONFIG) $(TOP_SCRIPTS)/top_setup.tcl
TOP_TIMING_VIEWS = $(TOP_SDC) $(STRIP_LIB_SS) $(STRIP_LIB_FF)

$(TOP_STAMPS)/synth: top-force
	@mkdir -p $(@D)
	@sed -n '1,/^# floorplan/p' $(TOP_CONFIG) > $@.settings
	@bash $(TOP_HOME)/flow/stamp.sh $@ $@.settings $(TOP_RTL) $(TOP_SDC)
$(TOP_STAMPS)/floorplan: top-force $(STRIP_LEF)
	@$(TOP_STAMP) $(TOP_SCRIPTS)/top_floorplan.tcl $(STRIP_LEF)
$(TOP_STAMPS)/keepout: top-force
	@$(TOP_STAMP) $(TOP_SCRIPTS)/top_keepout.tcl
$(TOP_STAMPS)/pdn: top-force
	@$(TOP_STAMP) $(TOP_SCRIPTS)/top_pdn.tcl
$(TOP_STAMPS)/scan_swap: top-force
	@$(TOP_STAMP) $(TOP_SCRIPTS)/top_scan_swap.tcl $(TOP_SCRIPTS)/scan_swap.tcl
$(TOP_STAMPS)/global_place: top-force $(TOP_TIMING_VIEWS)
	@$(TOP_STAMP) $(TOP_SCRIPTS)/top_global_place.tcl $(TOP_SCRIPTS)/top_gather.tcl $(TOP_TIMING_VIEWS)
$(TOP_STAMPS)/scan_stitch: top-force
	@$(TOP_STAMP) $(TOP_SCRIPTS)/top_scan_stitch.tcl $(TOP_SCRIPTS)/scan_stitch.tcl
$(TOP_STAMPS)/spares: top-force
	@$(TOP_STAMP) $(TOP_SCRIPTS)/top_spares.tcl $(TOP_SCRIPTS)/spare_cells.tcl
$(TOP_STAMPS)/place: top-force $(TOP_TIMING_VIEWS)
	@$(TOP_STAMP) $(TOP_SCRIPTS)/top_place.tcl $(TOP_SCRIPTS)/top_gather.tcl $(TOP_TIMING_VIEWS)
$(TOP_STAMPS)/cts: top-force $(TOP_TIMING_VIEWS)
	@$(TOP_STAMP) $(TOP_SCRIPTS)/top_cts.tcl $(TOP_SCRIPTS)/clock_macros.tcl $(TOP_SCRIPTS)/top_clock.tcl \
	  $(TOP_SCRIPTS)/scan_reorder.tcl $(TOP_SCRIPTS)/spare_cells.tcl $(TOP_TIMING_VIEWS)
TOP_HOLD_SCRIPTS = $(TOP_SCRIPTS)/hold_repair.tcl $(TOP_SCRIPTS)/hold_classes.tcl
$(TOP_STAMPS)/repair: top-force $(TOP_TIMING_VIEWS)
	@$(TOP_STAMP) $(TOP_SCRIPTS)/top_repair.tcl $(TOP_SCRIPTS)/top_reports.tcl $(TOP_HOLD_SCRIPTS) $(TOP_TIMING_VIEWS)
$(TOP_STAMPS)/grt: top-force $(TOP_TIMING_VIEWS)
	@$(TOP_STAMP) $(TOP_SCRIPTS)/top_groute.tcl $(TOP_SCRIPTS)/clock_macros.tcl $(TOP_SCRIPTS)/top_clock.tcl $(TOP_SCRIPTS)/top_reports.tcl $(TOP_HOLD_SCRIPTS) $(TOP_TIMING_VIEWS)
$(TOP_STAMPS)/route: top-force
	@$(TOP_STAMP) $(TOP_SCRIPTS)/top_route.tcl
$(TOP_STAMPS)/eco: top-force $(TOP_TIMING_VIEWS)
	@$(TOP_STAMP) $(TOP_SCRIPTS)/top_eco.tcl $(TOP_SCRIPTS)/clock_macros.tcl $(TOP_SCRIPTS)/top_clock.tcl $(TOP_SCRIPTS)/top_reports.tcl $(TOP_HOLD_SCRIPTS) $(TOP_TIMING_VIEWS)
$(TOP_STAMPS)/final: top-force $(TOP_TIMING_VIEWS)
	@$(TOP_STAMP) $(TOP_SCRIPTS)/top_final.tcl $(TOP_SCRIPTS)/clock_macros.tcl $(TOP_SCRIPTS)/top_clock.tcl $(TOP_TIMING_VIEWS)
$(TOP_STAMPS)/gds: top-force $(TOP_HOME)/build/lde_strip/6_final.gds $(STRIP_LEF)
	@bash $(TOP_HOME)/flow/stamp.sh $@ $(TOP_HOME)/build/lde_strip/6_final.gds $(STRIP_LEF)

.PHONY: top-force top-synth top-count top-floorplan top-place top-check top-check-strip top-check-cases top-clean \
        top-cts top-grt top-route top-eco top-final top-gds top-views top-sdc top-image

top-synth: $(TOP_BUILD)/1_synth.v

# The black box keeps its RTL parameters (and a loop variable of its body),
# which the netlist readers of later stages reject, so they are dropped.
$(TOP_BUILD)/1_synth.v: $(TOP_STAMPS)/synth
	mkdir -p $(TOP_BUILD)/logs
	rm -f $(TOP_YOSYS_NETLIST)
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_SYNTH_DONT_USE)" $(TOP_YOSYS_NETLIST)
	perl -0pe 's/\blde_strip\s*#\(.*?\)\s*(u_strip\d)/lde_strip $$1/gs' $(TOP_YOSYS_NETLIST) > $@
	grep -q 'lde_strip #' $@ && { echo "parameters left on lde_strip"; exit 1; } || true
	cp $(TOP_BUILD)/orfs/reports/asap7/clackamas_lde/base/synth_stat.txt $(TOP_BUILD)/logs/1_synth_stat.txt

# cells of each unit, from a second synthesis that keeps every module's
# boundary, so its total differs a little from the flat one
TOP_UNITS_NETLIST = $(TOP_BUILD)/orfs/results/asap7/clackamas_lde/units/1_2_yosys.v
top-count:
	@mkdir -p $(TOP_BUILD)/logs
	@rm -f $(TOP_UNITS_NETLIST)
	@$(TOP_ORFS) DONT_USE_CELLS="$(TOP_SYNTH_DONT_USE)" FLOW_VARIANT=units SYNTH_HIERARCHICAL=1 \
	  SYNTH_MINIMUM_KEEP_SIZE=0 $(TOP_UNITS_NETLIST) > $(TOP_BUILD)/logs/1_count_units.log 2>&1 \
	  || { tail -n 20 $(TOP_BUILD)/logs/1_count_units.log; exit 1; }
	@awk -f $(TOP_SCRIPTS)/unit_count.awk $(TOP_BUILD)/orfs/reports/asap7/clackamas_lde/units/synth_stat.txt

# one openroad run: script, log name, and optionally more of the environment
define top_stage
	mkdir -p $(TOP_BUILD)/logs
	$(3) $(TOP_OPENROAD) $(TOP_SCRIPTS)/$(1) > $(TOP_BUILD)/logs/$(2).log 2>&1 \
	  || { tail -n 30 $(TOP_BUILD)/logs/$(2).log; exit 1; }
	grep -E '^(die|macro|spare|gathered|limits|scan_en held|pll|M8|wrote|chain|swapped|setup|hold|worst|slvt|Design area|tree|repaired|routed|centred|clock groups|clock pins|leaf buffers|eco|final|partition|sram|Total +[0-9]|\[INFO (RSZ-003[0-9]|RSZ-0051|GRT-0018|DRT-0199)\])' $(TOP_BUILD)/logs/$(2).log || true
endef

top-floorplan: $(TOP_BUILD)/2_4_scan_swap.odb

$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_BUILD)/1_synth.v $(TOP_STAMPS)/floorplan
	$(call top_stage,top_floorplan.tcl,2_1_floorplan)

$(TOP_BUILD)/2_2_keepout.odb: $(TOP_BUILD)/2_1_floorplan.odb $(TOP_STAMPS)/keepout
	$(call top_stage,top_keepout.tcl,2_2_keepout)

$(TOP_BUILD)/2_3_pdn.odb: $(TOP_BUILD)/2_2_keepout.odb $(TOP_STAMPS)/pdn
	$(call top_stage,top_pdn.tcl,2_3_pdn)

$(TOP_BUILD)/2_4_scan_swap.odb: $(TOP_BUILD)/2_3_pdn.odb $(TOP_STAMPS)/scan_swap
	$(call top_stage,top_scan_swap.tcl,2_4_scan_swap)

top-place: $(TOP_BUILD)/3_4_place.odb

$(TOP_BUILD)/3_1_global_place.odb: $(TOP_BUILD)/2_4_scan_swap.odb $(TOP_STAMPS)/global_place
	$(call top_stage,top_global_place.tcl,3_1_global_place)

$(TOP_BUILD)/3_2_scan_stitch.odb: $(TOP_BUILD)/3_1_global_place.odb $(TOP_STAMPS)/scan_stitch
	$(call top_stage,top_scan_stitch.tcl,3_2_scan_stitch)

# spare cells after the chains are stitched, so that they join none
$(TOP_BUILD)/3_3_spares.odb: $(TOP_BUILD)/3_2_scan_stitch.odb $(TOP_STAMPS)/spares
	$(call top_stage,top_spares.tcl,3_3_spares)

$(TOP_BUILD)/3_4_place.odb: $(TOP_BUILD)/3_3_spares.odb $(TOP_STAMPS)/place
	$(call top_stage,top_place.tcl,3_4_place)

# clock tree with the slow corner and the chains ordered by leaf group, then
# repair at both corners
top-cts: $(TOP_BUILD)/4_cts.odb

$(TOP_BUILD)/4_1_cts.odb: $(TOP_BUILD)/3_4_place.odb $(TOP_STAMPS)/cts
	$(call top_stage,top_cts.tcl,4_1_cts)

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/4_1_cts.odb $(TOP_STAMPS)/repair
	$(call top_stage,top_repair.tcl,4_2_repair)

# global routing is judged before the detailed routing starts
top-grt: $(TOP_BUILD)/5_1_grt.odb

$(TOP_BUILD)/5_1_grt.odb: $(TOP_BUILD)/4_cts.odb $(TOP_STAMPS)/grt
	$(call top_stage,top_groute.tcl,5_1_grt)

top-route: $(TOP_BUILD)/5_2_route.odb

$(TOP_BUILD)/5_2_route.odb: $(TOP_BUILD)/5_1_grt.odb $(TOP_STAMPS)/route
	$(call top_stage,top_route.tcl,5_2_route)

# fill, the final database with its DEF, netlist, SDC and SPEF, and the GDS
top-final: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.gds

# slew, setup and hold repair on the routed database with extracted
# parasitics, after which every signal net is routed again along its guides
# (a route of the changed nets alone failed in trial top_incr)
top-eco: $(TOP_BUILD)/5_3_eco.odb

$(TOP_BUILD)/5_3_eco.odb: $(TOP_BUILD)/5_2_route.odb $(TOP_STAMPS)/eco
	$(call top_stage,top_eco.tcl,5_3_eco)

$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/5_3_eco.odb $(TOP_STAMPS)/final
	$(call top_stage,top_final.tcl,6_final)

top-gds: $(TOP_BUILD)/6_final.gds

# The partition's GDS is merged in. The SRAMs have no GDS and stay empty
# cells, as in the partition.
TOP_LEFS = $(STRIP_LEFS) $(STRIP_PLATFORM)/lef/fakeram_256x64.lef $(STRIP_LEF)
$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.odb $(TOP_STAMPS)/gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(STRIP_PLATFORM)/KLayout/asap7.lyt \
	  --output $(TOP_BUILD)/klayout.lyt --lef-files $(TOP_LEFS) --reference-dir $(TOP_BUILD)
	GDS_ALLOW_EMPTY='fake(ram|regfile)_.*' klayout -zz -rd design_name=clackamas_lde -rd in_def=$(TOP_BUILD)/6_final.def \
	  -rd in_files="$(STRIP_CELL_GDS) $(TOP_HOME)/build/lde_strip/6_final.gds" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(TOP_BUILD)/klayout.lyt -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py \
	  > $(TOP_BUILD)/logs/6_gds.log 2>&1 || { tail -n 20 $(TOP_BUILD)/logs/6_gds.log; rm -f $@; exit 1; }
	grep -E 'ERROR|WARNING' $(TOP_BUILD)/logs/6_gds.log || true

# hand-off views of the top: abstract, and one timing view a corner, each in
# a session of its own with the partition's view of that corner
TOP_VIEW_CORNERS = ss ff tt
TOP_VIEW_MODES = func shift
top-views: $(TOP_BUILD)/clackamas_lde.lef $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_BUILD)/clackamas_lde_$(corner).lib)

$(TOP_BUILD)/clackamas_lde.lef: $(TOP_BUILD)/6_final.odb $(call content,$(TOP_SCRIPTS)/top_abstract.tcl)
	$(call top_stage,top_abstract.tcl,7_abstract)

$(TOP_BUILD)/clackamas_lde_%.lib: $(TOP_BUILD)/6_final.odb $(call content,$(TOP_SCRIPTS)/top_views.tcl) \
                                  $(call content,$(TOP_HOME)/constraints/clackamas_lde/views.sdc) \
                                  $(call content,$(TOP_SCRIPTS)/view_limits.tcl) $(call content,$(TOP_SDC)) \
                                  $(TOP_HOME)/build/lde_strip/lde_strip_%.lib
	$(call top_stage,top_views.tcl,7_views_$*,TOP_VIEW_CORNER=$* VIEW_LIMITS_SDC=$(TOP_SDC))

# the SDC of each mode, written by the timer as the partition's is
TOP_MODE_SDCS = $(foreach mode,$(TOP_VIEW_MODES),$(TOP_BUILD)/clackamas_lde_$(mode).sdc)
top-sdc: $(TOP_MODE_SDCS)

TOP_SDC_FILES = $(TOP_HOME)/constraints/clackamas_lde/$*.sdc $(TOP_HOME)/constraints/clackamas_lde/partition_outputs.sdc
$(TOP_MODE_SDCS): $(TOP_BUILD)/clackamas_lde_%.sdc: $(TOP_BUILD)/6_final.odb $(call content,$(TOP_SCRIPTS)/handoff_sdc.tcl) \
                  $(call content,$(TOP_HOME)/constraints/clackamas_lde/%.sdc) \
                  $(call content,$(TOP_HOME)/constraints/clackamas_lde/partition_outputs.sdc) \
                  $(STRIP_LIB_SS) $(STRIP_LIB_FF)
	$(call top_stage,handoff_sdc.tcl,7_sdc_$*,HANDOFF_LEVEL=clackamas_lde HANDOFF_SDC=$@ HANDOFF_CONSTRAINTS="$(TOP_SDC_FILES)")

# picture of the routed top for the run records, top routing layers and the
# partitions' M5
top-image: $(TOP_BUILD)/6_final.gds $(TOP_SCRIPTS)/layout_image.py
	klayout -zz -rd gds=$< -rd png=$(TOP_HOME)/runs/clackamas_lde_layout.png -rd layers=50,60,70 \
	  -rd size=1200x400 -r $(TOP_SCRIPTS)/layout_image.py

# floorplan rules on the placed database
top-check: $(TOP_BUILD)/3_4_place.odb
	CHECK_DB=$< CHECK_SETTINGS=$(TOP_CONFIG) \
	  openroad -no_init -no_splash -exit -threads 1 $(TOP_SCRIPTS)/check_floorplan.tcl

# the same rules on the partition's placed database and settings
top-check-strip: $(TOP_HOME)/build/lde_strip/3_place.odb
	CHECK_DB=$< CHECK_SETTINGS="$(TOP_HOME)/flow/lde_strip.mk $(TOP_HOME)/flow/lde_strip/config.mk" \
	  openroad -no_init -no_splash -exit -threads 1 $(TOP_SCRIPTS)/check_floorplan.tcl

# every bad case must make the check fail on the rule that it breaks
top-check-cases: $(TOP_BUILD)/3_4_place.odb
	CHECK_DB=$< bash $(TOP_HOME)/tests/cases/check_floorplan/run.sh

top-clean:
	rm -rf $(TOP_BUILD)
