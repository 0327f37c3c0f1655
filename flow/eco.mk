ECO_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_BUILD := $(ECO_HOME)/build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES = $(sort $(wildcard $(ECO_HOME)/eco/*.patch))

# The metal-only ECO of release 1.3 on the routed base top. The base RTL,
# model, testbench and tests are copied under build/eco/src and every patch
# of eco/ is applied there in name order, so that the base design still
# rebuilds from the checkout. A patch that no longer applies exactly, without
# fuzz, stops the build.
ECO_COPIED = rtl model tb tests sim
ECO_COPIED_FILES = $(shell cd $(ECO_HOME) && git ls-files $(ECO_COPIED) 2>/dev/null || find $(ECO_COPIED) -type f)

.PHONY: eco-src eco-synth eco-final eco-gds eco-views eco-sdc eco-clean

eco-clean:
	rm -rf $(ECO_BUILD)

eco-src: $(ECO_SRC)/.patched

$(ECO_SRC)/.patched: $(call content,$(addprefix $(ECO_HOME)/,$(ECO_COPIED_FILES))) $(call content,$(ECO_PATCHES))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cd $(ECO_HOME) && cp -r --parents $(ECO_COPIED_FILES) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	! find $(ECO_SRC) -name '*.rej' | grep .
	touch $@

# the patched RTL synthesized with the base top's settings, which is the
# netlist that the ECO's routed top must equal
ECO_RTL = $(ECO_SRC)/rtl/common/sync_2ff.sv $(ECO_SRC)/rtl/common/clock_gate.sv \
          $(ECO_SRC)/rtl/common/hist_sram.sv $(ECO_SRC)/rtl/common/map_sram.sv \
          $(sort $(wildcard $(ECO_SRC)/rtl/strip/*.sv)) $(sort $(wildcard $(ECO_SRC)/rtl/top/*.sv))
ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) \
           WORK_HOME=$(ECO_BUILD)/orfs NUM_CORES=$(NUM_CORES) STRIP_LEF=$(STRIP_LEF)
ECO_YOSYS_NETLIST = $(ECO_BUILD)/orfs/results/asap7/clackamas_lde/base/1_2_yosys.v

eco-synth: $(ECO_BUILD)/1_synth.v

$(ECO_BUILD)/1_synth.v: $(ECO_SRC)/.patched $(TOP_STAMPS)/synth
	mkdir -p $(ECO_BUILD)/logs
	rm -f $(ECO_YOSYS_NETLIST)
	$(ECO_ORFS) DONT_USE_CELLS="$(TOP_SYNTH_DONT_USE)" VERILOG_FILES="$(ECO_RTL)" $(ECO_YOSYS_NETLIST) \
	  > $(ECO_BUILD)/logs/1_synth.log 2>&1 || { tail -n 30 $(ECO_BUILD)/logs/1_synth.log; exit 1; }
	perl -0pe 's/\blde_strip\s*#\(.*?\)\s*(u_strip\d)/lde_strip $$1/gs' $(ECO_YOSYS_NETLIST) > $@
	grep -q 'lde_strip #' $@ && { echo "parameters left on lde_strip"; exit 1; } || true
	cp $(ECO_BUILD)/orfs/reports/asap7/clackamas_lde/base/synth_stat.txt $(ECO_BUILD)/logs/1_synth_stat.txt

# The stage wires up spare cells of the routed base top and routes the
# changed nets alone. Hold and setup are held to the metal configuration's
# goals, read from it.
metal_goal = $(shell awk '/^figure = "$(1)"/ { getline; print $$3 }' $(ECO_HOME)/signoff/clackamas_lde_metal.toml)
ECO_SCRIPTS = $(ECO_HOME)/eco/map_stalled.tcl $(ECO_HOME)/eco/map_stalled_route.tcl $(TOP_SCRIPTS)/top_setup.tcl \
              $(TOP_SCRIPTS)/top_reports.tcl $(TOP_SCRIPTS)/hold_classes.tcl $(TOP_SCRIPTS)/spare_cells.tcl \
              $(ECO_HOME)/signoff/clackamas_lde_metal.toml
ECO_ENV = $(TOP_ENV) ECO_BUILD=$(ECO_BUILD) ECO_START=$(TOP_BUILD)/6_final.odb ECO_START_SPEF=$(TOP_BUILD)/6_final.spef \
          ECO_HOLD_GOAL_NS=$(call metal_goal,hold_slack_ns) ECO_SETUP_GOAL_NS=$(call metal_goal,setup_slack_ns) \
          ECO_THREADS=$(NUM_CORES)
eco-final: $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.gds

$(ECO_BUILD)/6_final.odb: $(TOP_BUILD)/6_final.odb $(ECO_BUILD)/1_synth.v $(call content,$(ECO_SCRIPTS)) $(TOP_STAMPS)/final
	mkdir -p $(ECO_BUILD)/logs
	$(ECO_ENV) /usr/bin/time -f 'Elapsed %e s, peak memory %M KB' openroad -no_init -no_splash -exit -threads $(NUM_CORES) \
	  $(ECO_HOME)/eco/map_stalled.tcl > $(ECO_BUILD)/logs/eco.log 2>&1 || { tail -n 30 $(ECO_BUILD)/logs/eco.log; exit 1; }
	grep -E '^(eco (spares?|nets|scan|path|slew|hold|cells|flag|repeaters|decode|goals|registers|address|write|reset|output)|(base|patch|routed|hold [0-9]|final)( repaired)? (ss|ff):|hold (classes|shift)|setup classes|  |wrote|Elapsed)' \
	  $(ECO_BUILD)/logs/eco.log | grep -v '^eco net \(changed\|rerouted\): ' || true

eco-gds: $(ECO_BUILD)/6_final.gds

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.odb $(TOP_STAMPS)/gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(STRIP_PLATFORM)/KLayout/asap7.lyt \
	  --output $(ECO_BUILD)/klayout.lyt --lef-files $(TOP_LEFS) --reference-dir $(ECO_BUILD)
	GDS_ALLOW_EMPTY='fake(ram|regfile)_.*' klayout -zz -rd design_name=clackamas_lde -rd in_def=$(ECO_BUILD)/6_final.def \
	  -rd in_files="$(STRIP_CELL_GDS) $(ECO_HOME)/build/lde_strip/6_final.gds" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(ECO_BUILD)/klayout.lyt -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py \
	  > $(ECO_BUILD)/logs/6_gds.log 2>&1 || { tail -n 20 $(ECO_BUILD)/logs/6_gds.log; rm -f $@; exit 1; }
	grep -E 'ERROR|WARNING' $(ECO_BUILD)/logs/6_gds.log || true

# the metal top's views, written by the top's own view scripts from the ECO
# build, so that the module keeps the name clackamas_lde
ECO_TOP_ENV = TOP_CONFIG=$(TOP_CONFIG) TOP_BUILD=$(ECO_BUILD) TOP_HOME=$(ECO_HOME) FLOW_HOME=$(FLOW_HOME) \
              STRIP_LEF=$(STRIP_LEF) STRIP_LIB_SS=$(STRIP_LIB_SS) STRIP_LIB_FF=$(STRIP_LIB_FF) STRIP_LIB_TT=$(STRIP_LIB_TT)
define eco_view
	$(3) $(ECO_TOP_ENV) openroad -no_init -no_splash -exit -threads $(NUM_CORES) $(TOP_SCRIPTS)/$(1) \
	  > $(ECO_BUILD)/logs/$(2).log 2>&1 || { tail -n 30 $(ECO_BUILD)/logs/$(2).log; exit 1; }
endef

eco-views: $(ECO_BUILD)/clackamas_lde.lef $(foreach corner,$(TOP_VIEW_CORNERS),$(ECO_BUILD)/clackamas_lde_$(corner).lib)

$(ECO_BUILD)/clackamas_lde.lef: $(ECO_BUILD)/6_final.odb $(call content,$(TOP_SCRIPTS)/top_abstract.tcl)
	$(call eco_view,top_abstract.tcl,7_abstract)

$(ECO_BUILD)/clackamas_lde_%.lib: $(ECO_BUILD)/6_final.odb $(call content,$(TOP_SCRIPTS)/top_views.tcl) \
                                  $(call content,$(ECO_HOME)/constraints/clackamas_lde/views.sdc) \
                                  $(call content,$(TOP_SCRIPTS)/view_limits.tcl) $(call content,$(TOP_SDC)) \
                                  $(ECO_HOME)/build/lde_strip/lde_strip_%.lib
	$(call eco_view,top_views.tcl,7_views_$*,TOP_VIEW_CORNER=$* VIEW_LIMITS_SDC=$(TOP_SDC))

ECO_MODE_SDCS = $(foreach mode,$(TOP_VIEW_MODES),$(ECO_BUILD)/clackamas_lde_$(mode).sdc)
eco-sdc: $(ECO_MODE_SDCS)

$(ECO_MODE_SDCS): $(ECO_BUILD)/clackamas_lde_%.sdc: $(ECO_BUILD)/6_final.odb $(call content,$(TOP_SCRIPTS)/handoff_sdc.tcl) \
                  $(call content,$(ECO_HOME)/constraints/clackamas_lde/%.sdc) \
                  $(call content,$(ECO_HOME)/constraints/clackamas_lde/partition_outputs.sdc) \
                  $(STRIP_LIB_SS) $(STRIP_LIB_FF)
	$(call eco_view,handoff_sdc.tcl,7_sdc_$*,HANDOFF_LEVEL=clackamas_lde HANDOFF_SDC=$@ HANDOFF_CONSTRAINTS="$(TOP_SDC_FILES)")
