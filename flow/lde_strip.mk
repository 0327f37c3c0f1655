STRIP_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
STRIP_BUILD ?= $(STRIP_HOME)/build/lde_strip
STRIP_CONFIG := $(STRIP_HOME)/flow/lde_strip/config.mk
STRIP_SCRIPTS := $(STRIP_HOME)/flow/scripts
STRIP_SDC := $(STRIP_HOME)/constraints/lde_strip/func.sdc
STRIP_RTL = $(wildcard $(STRIP_HOME)/rtl/common/*.sv $(STRIP_HOME)/rtl/strip/*.sv)

# synthesis
# The platform list is repeated on the command line because the platform
# overwrites the variable. DFFHQx4 is added because it has no scan twin.
STRIP_SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
STRIP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(STRIP_CONFIG) \
             WORK_HOME=$(STRIP_BUILD)/orfs NUM_CORES=$(NUM_CORES) \
             DONT_USE_CELLS="$(STRIP_SYNTH_DONT_USE)"
STRIP_ORFS_RESULTS = $(STRIP_BUILD)/orfs/results/asap7/lde_strip
STRIP_ORFS_REPORTS = $(STRIP_BUILD)/orfs/reports/asap7/lde_strip

# floorplan
STRIP_DIE_SIZE = 92.016 95.04
STRIP_MACROS_LEFT = lane\[0\]
STRIP_MACROS_RIGHT = lane\[1\]
STRIP_MACRO_HALO = 2.16
STRIP_PINS_LEFT = pix_data* pix_valid clk rst_n reg_valid reg_write reg_addr* reg_wdata* scan_en scan_in*
STRIP_PINS_BOTTOM = dec_valid dec_first dec_row* dec_col* dec_level* reg_rdata* scan_out*
STRIP_PIN_TRACKS = 3

# power grid
STRIP_M5_PITCH = 2.88
STRIP_M5_WIDTH = 0.216
STRIP_M8_PITCH = 8.64
STRIP_M8_OFFSET = 2.16

# scan, per clock port: first chain and chain count
STRIP_SCAN_PLAN = clk 0 4
STRIP_SCAN_SYNC_FIRST = *stage1*

# spare cells: the mix of one cluster, the clusters' grid over the core
# (columns, rows), how far (um) a cluster may move from its grid point, and
# the distance (um) within which every register finds a cluster
STRIP_SPARE_MIX = INVx1 2 NAND2x1 2 NOR2x1 2 AOI21x1 1 OAI21x1 1 AOI22x1 1 OAI22x1 1 XNOR2x1 1 BUFx4f 1 HB2xp67 2 SDFHx1 1
STRIP_SPARE_TIE = TIELOx1
STRIP_SPARE_FLAVOUR = L
STRIP_SPARE_GRID = 5 4
STRIP_SPARE_CLUSTERS = 20
STRIP_SPARE_SEARCH = 12
STRIP_SPARE_REACH = 25

# placement
STRIP_PLACE_DENSITY = 0.62
STRIP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*

# clock tree, and the repair after it and after global routing (ps)
STRIP_CTS_ROOT = BUFx12f_ASAP7_75t_L
STRIP_CTS_BUFFERS = BUFx12f_ASAP7_75t_L
# A clock net of this many loads or more whose slowest pin passes this slew
# (ps) at SS on the placement estimate is split in two, 5 ps under the
# limit of 60 ps for the routed wires.
STRIP_CLOCK_SPLIT_PS = 55
STRIP_CLOCK_SPLIT_LOADS = 3
# a clock gate over that slew becomes this cell
STRIP_CLOCK_GATE_STRONG = ICGx4
STRIP_SETUP_MARGIN = 20
STRIP_HOLD_MARGIN = 15
# Hold repair alone may use the kit's hold cells. One whose output slew at SS
# passes 200 ps (the 320 ps limit over the growth of 1.6 that a reroute gave)
# becomes the buffer named here.
STRIP_HOLD_CELLS = HB*xp67_ASAP7_75t_*
STRIP_HOLD_BUFFER = BUFx2
STRIP_HOLD_CELL_SLEW_PS = 200

# routing, M1 left to the cells' pins and rails
STRIP_SIGNAL_LAYERS = M2-M5
STRIP_CLOCK_LAYERS = M4-M5
STRIP_GRT_ADJUSTMENT = 0.25

# fill, GDS and views
STRIP_FILL_CELLS = $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
STRIP_PLATFORM = $(FLOW_HOME)/platforms/asap7
STRIP_LEFS = $(STRIP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,L R SL,$(STRIP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(STRIP_PLATFORM)/lef/fakeregfile_128x64.lef
STRIP_CELL_GDS = $(foreach vt,L R SL,$(STRIP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
STRIP_VIEW_SDC := $(STRIP_HOME)/constraints/lde_strip/views.sdc
STRIP_VIEW_CORNERS = ss ff tt
STRIP_VIEW_MODES = func shift
# the inputs' slew limit in the views is the one that the top closes the
# partition's pins with
STRIP_VIEW_LIMITS := $(STRIP_HOME)/constraints/clackamas_lde/func.sdc

STRIP_ENV = FLOW_HOME=$(FLOW_HOME) STRIP_BUILD=$(STRIP_BUILD) STRIP_SDC=$(STRIP_SDC) \
            STRIP_DIE_SIZE="$(STRIP_DIE_SIZE)" STRIP_MACROS_LEFT='$(STRIP_MACROS_LEFT)' \
            STRIP_MACROS_RIGHT='$(STRIP_MACROS_RIGHT)' STRIP_MACRO_HALO=$(STRIP_MACRO_HALO) \
            STRIP_PINS_LEFT="$(STRIP_PINS_LEFT)" STRIP_PINS_BOTTOM="$(STRIP_PINS_BOTTOM)" \
            STRIP_PIN_TRACKS=$(STRIP_PIN_TRACKS) STRIP_M5_PITCH=$(STRIP_M5_PITCH) \
            STRIP_M5_WIDTH=$(STRIP_M5_WIDTH) STRIP_M8_PITCH=$(STRIP_M8_PITCH) \
            STRIP_M8_OFFSET=$(STRIP_M8_OFFSET) SCAN_PLAN="$(STRIP_SCAN_PLAN)" \
            SCAN_SYNC_FIRST="$(STRIP_SCAN_SYNC_FIRST)" STRIP_PLACE_DENSITY=$(STRIP_PLACE_DENSITY) \
            STRIP_SPARE_MIX="$(STRIP_SPARE_MIX)" STRIP_SPARE_TIE=$(STRIP_SPARE_TIE) \
            STRIP_SPARE_FLAVOUR=$(STRIP_SPARE_FLAVOUR) STRIP_SPARE_GRID="$(STRIP_SPARE_GRID)" \
            STRIP_SPARE_SEARCH=$(STRIP_SPARE_SEARCH) \
            STRIP_DONT_USE="$(STRIP_DONT_USE)" STRIP_CTS_ROOT=$(STRIP_CTS_ROOT) \
            STRIP_CTS_BUFFERS="$(STRIP_CTS_BUFFERS)" STRIP_CLOCK_SPLIT_PS=$(STRIP_CLOCK_SPLIT_PS) STRIP_CLOCK_SPLIT_LOADS=$(STRIP_CLOCK_SPLIT_LOADS) STRIP_CLOCK_GATE_STRONG=$(STRIP_CLOCK_GATE_STRONG) STRIP_SETUP_MARGIN=$(STRIP_SETUP_MARGIN) \
            STRIP_HOLD_MARGIN=$(STRIP_HOLD_MARGIN) STRIP_HOLD_CELLS="$(STRIP_HOLD_CELLS)" \
            STRIP_HOLD_BUFFER=$(STRIP_HOLD_BUFFER) STRIP_HOLD_CELL_SLEW_PS=$(STRIP_HOLD_CELL_SLEW_PS) \
            STRIP_SIGNAL_LAYERS=$(STRIP_SIGNAL_LAYERS) \
            STRIP_CLOCK_LAYERS=$(STRIP_CLOCK_LAYERS) STRIP_GRT_ADJUSTMENT=$(STRIP_GRT_ADJUSTMENT) \
            STRIP_FILL_CELLS="$(STRIP_FILL_CELLS)" STRIP_VIEW_SDC=$(STRIP_VIEW_SDC)
STRIP_OPENROAD = $(STRIP_ENV) /usr/bin/time -f 'Elapsed %e s, peak memory %M KB' \
                 openroad -no_init -no_splash -exit -threads $(NUM_CORES)

# Settings of each stage, rewritten only when they change, so that a change
# restarts the flow from the stage that uses it.
define strip_settings
$(STRIP_BUILD)/settings/$(1): strip-force
	@mkdir -p $$(@D)
	@echo '$(2)' | cmp -s - $$@ || echo '$(2)' > $$@
endef
$(eval $(call strip_settings,floorplan,$(STRIP_DIE_SIZE) $(STRIP_MACROS_LEFT) $(STRIP_MACROS_RIGHT) \
  $(STRIP_MACRO_HALO) $(STRIP_PINS_LEFT) $(STRIP_PINS_BOTTOM) $(STRIP_PIN_TRACKS)))
$(eval $(call strip_settings,pdn,$(STRIP_M5_PITCH) $(STRIP_M5_WIDTH) $(STRIP_M8_PITCH) $(STRIP_M8_OFFSET)))
$(eval $(call strip_settings,scan,$(STRIP_SCAN_PLAN) $(STRIP_SCAN_SYNC_FIRST)))
$(eval $(call strip_settings,spares,$(STRIP_SPARE_MIX) $(STRIP_SPARE_TIE) $(STRIP_SPARE_FLAVOUR) $(STRIP_SPARE_GRID) \
  $(STRIP_SPARE_SEARCH)))
$(eval $(call strip_settings,place,$(STRIP_PLACE_DENSITY) $(STRIP_DONT_USE)))
$(eval $(call strip_settings,cts,$(STRIP_CTS_ROOT) $(STRIP_CTS_BUFFERS) $(STRIP_CLOCK_SPLIT_PS) $(STRIP_CLOCK_SPLIT_LOADS) $(STRIP_CLOCK_GATE_STRONG)))
$(eval $(call strip_settings,repair,$(STRIP_SETUP_MARGIN) $(STRIP_HOLD_MARGIN) $(STRIP_HOLD_CELLS) $(STRIP_HOLD_BUFFER) \
  $(STRIP_HOLD_CELL_SLEW_PS)))
$(eval $(call strip_settings,route,$(STRIP_SIGNAL_LAYERS) $(STRIP_CLOCK_LAYERS) $(STRIP_GRT_ADJUSTMENT)))
$(eval $(call strip_settings,final,$(STRIP_FILL_CELLS)))

# one openroad run: script, log name, and optionally more of the environment
define strip_stage
	@mkdir -p $(STRIP_BUILD)/logs
	@echo "$(2): openroad $(1), log in $(STRIP_BUILD)/logs/$(2).log"
	@$(3) $(STRIP_OPENROAD) $(STRIP_SCRIPTS)/$(1) > $(STRIP_BUILD)/logs/$(2).log 2>&1 \
	  || { tail -n 40 $(STRIP_BUILD)/logs/$(2).log; exit 1; }
	@grep -E '^(outline|macro|spare|wrote|limits|scan_en held|chain|swapped|hold cells|landing|first M5|Percentage|Design area|slvt|worst|tns|Elapsed|tree|repaired|routed|final|latency|clock pins|Total +[0-9]|\[INFO (RSZ-003[0-9]|RSZ-0051|GRT-0018|DRT-0199)\])' \
	  $(STRIP_BUILD)/logs/$(2).log || true
endef

.PHONY: strip-force strip-synth strip-count strip-floorplan strip-pdn strip-scan strip-place strip-report strip-ir strip-early strip-clean \
        strip-cts strip-grt strip-route strip-final strip-gds strip-views strip-sdc strip-image

strip-synth: $(STRIP_BUILD)/1_synth.v

$(STRIP_BUILD)/1_synth.v: $(call content,$(STRIP_RTL)) $(call content,$(STRIP_CONFIG)) $(call content,$(STRIP_SDC))
	mkdir -p $(STRIP_BUILD)/logs
	rm -f $(STRIP_ORFS_RESULTS)/base/1_2_yosys.v
	$(STRIP_ORFS) $(STRIP_ORFS_RESULTS)/base/1_2_yosys.v
	cp $(STRIP_ORFS_RESULTS)/base/1_2_yosys.v $@
	cp $(STRIP_ORFS_REPORTS)/base/synth_stat.txt $(STRIP_BUILD)/logs/1_synth_stat.txt

# cell counts at both accepted search widths, the parameter set only here
strip-count:
	@for bins in 4 2; do \
	  rm -f $(STRIP_ORFS_RESULTS)/bins$$bins/1_2_yosys.v; \
	  $(STRIP_ORFS) FLOW_VARIANT=bins$$bins VERILOG_TOP_PARAMS="BINS_PER_CYCLE $$bins" \
	    $(STRIP_ORFS_RESULTS)/bins$$bins/1_2_yosys.v > $(STRIP_BUILD)/logs/1_count_bins$$bins.log 2>&1; \
	  echo "BINS_PER_CYCLE $$bins:"; \
	  grep -E '^ +[0-9]+ +[^ ]+ +cells$$|DFFHQN|Chip area' $(STRIP_ORFS_REPORTS)/bins$$bins/synth_stat.txt; \
	done

strip-floorplan: $(STRIP_BUILD)/2_1_floorplan.odb

$(STRIP_BUILD)/2_1_floorplan.odb: $(STRIP_BUILD)/1_synth.v $(STRIP_BUILD)/settings/floorplan \
                                  $(call content,$(STRIP_SCRIPTS)/strip_floorplan.tcl) $(call content,$(STRIP_SCRIPTS)/strip_setup.tcl) $(call content,$(STRIP_SDC))
	$(call strip_stage,strip_floorplan.tcl,2_1_floorplan)

strip-pdn: $(STRIP_BUILD)/2_2_pdn.odb

$(STRIP_BUILD)/2_2_pdn.odb: $(STRIP_BUILD)/2_1_floorplan.odb $(STRIP_BUILD)/settings/pdn $(call content,$(STRIP_SCRIPTS)/strip_pdn.tcl)
	$(call strip_stage,strip_pdn.tcl,2_2_pdn)

strip-scan: $(STRIP_BUILD)/2_3_scan_swap.odb

$(STRIP_BUILD)/2_3_scan_swap.odb: $(STRIP_BUILD)/2_2_pdn.odb $(call content,$(STRIP_SCRIPTS)/strip_scan_swap.tcl) $(call content,$(STRIP_SCRIPTS)/scan_swap.tcl)
	$(call strip_stage,strip_scan_swap.tcl,2_3_scan_swap)

$(STRIP_BUILD)/3_1_global_place.odb: $(STRIP_BUILD)/2_3_scan_swap.odb $(STRIP_BUILD)/settings/place \
                                     $(call content,$(STRIP_SCRIPTS)/strip_global_place.tcl)
	$(call strip_stage,strip_global_place.tcl,3_1_global_place)

$(STRIP_BUILD)/3_2_scan_stitch.odb: $(STRIP_BUILD)/3_1_global_place.odb $(STRIP_BUILD)/settings/scan \
                                    $(call content,$(STRIP_SCRIPTS)/strip_scan_stitch.tcl) $(call content,$(STRIP_SCRIPTS)/scan_stitch.tcl)
	$(call strip_stage,strip_scan_stitch.tcl,3_2_scan_stitch)

# spare cells after the chains are stitched, so that they join none
$(STRIP_BUILD)/3_3_spares.odb: $(STRIP_BUILD)/3_2_scan_stitch.odb $(STRIP_BUILD)/settings/spares \
                               $(call content,$(STRIP_SCRIPTS)/strip_spares.tcl) $(call content,$(STRIP_SCRIPTS)/spare_cells.tcl)
	$(call strip_stage,strip_spares.tcl,3_3_spares)

strip-place: $(STRIP_BUILD)/3_place.odb

$(STRIP_BUILD)/3_place.odb: $(STRIP_BUILD)/3_3_spares.odb $(STRIP_BUILD)/settings/place $(call content,$(STRIP_SCRIPTS)/strip_place.tcl)
	$(call strip_stage,strip_place.tcl,3_4_place)

# clock tree with the slow corner and the chains ordered by leaf group, then
# repair at both corners
strip-cts: $(STRIP_BUILD)/4_cts.odb

$(STRIP_BUILD)/4_1_cts.odb: $(STRIP_BUILD)/3_place.odb $(STRIP_BUILD)/settings/cts $(STRIP_BUILD)/settings/scan \
                            $(call content,$(STRIP_SCRIPTS)/strip_cts.tcl) $(call content,$(STRIP_SCRIPTS)/strip_corners.tcl) $(call content,$(STRIP_SCRIPTS)/clock_macros.tcl) \
                            $(call content,$(STRIP_SCRIPTS)/scan_reorder.tcl) $(call content,$(STRIP_SCRIPTS)/spare_cells.tcl)
	$(call strip_stage,strip_cts.tcl,4_1_cts)

STRIP_HOLD_SCRIPTS = $(call content,$(STRIP_SCRIPTS)/hold_repair.tcl) $(call content,$(STRIP_SCRIPTS)/hold_classes.tcl)
$(STRIP_BUILD)/4_cts.odb: $(STRIP_BUILD)/4_1_cts.odb $(STRIP_BUILD)/settings/repair $(call content,$(STRIP_SCRIPTS)/strip_repair.tcl) \
                          $(STRIP_HOLD_SCRIPTS)
	$(call strip_stage,strip_repair.tcl,4_2_repair)

# global routing is judged before the detailed routing starts
strip-grt: $(STRIP_BUILD)/5_1_grt.odb

$(STRIP_BUILD)/5_1_grt.odb: $(STRIP_BUILD)/4_cts.odb $(STRIP_BUILD)/settings/route $(STRIP_BUILD)/settings/repair \
                            $(call content,$(STRIP_SCRIPTS)/strip_groute.tcl) $(STRIP_HOLD_SCRIPTS)
	$(call strip_stage,strip_groute.tcl,5_1_grt)

strip-route: $(STRIP_BUILD)/5_2_route.odb

$(STRIP_BUILD)/5_2_route.odb: $(STRIP_BUILD)/5_1_grt.odb $(call content,$(STRIP_SCRIPTS)/strip_route.tcl)
	$(call strip_stage,strip_route.tcl,5_2_route)

# fill, the final database with its DEF, netlist, SDC and SPEF, and the GDS
strip-final: $(STRIP_BUILD)/6_final.odb $(STRIP_BUILD)/6_final.gds

$(STRIP_BUILD)/6_final.odb: $(STRIP_BUILD)/5_2_route.odb $(STRIP_BUILD)/settings/final $(call content,$(STRIP_SCRIPTS)/strip_final.tcl)
	$(call strip_stage,strip_final.tcl,6_final)

strip-gds: $(STRIP_BUILD)/6_final.gds

# The LEF paths in the layer setup count from the DEF's folder. The macro
# has no GDS and stays an empty cell.
$(STRIP_BUILD)/6_final.gds: $(STRIP_BUILD)/6_final.odb
	@echo "6_gds: klayout, log in $(STRIP_BUILD)/logs/6_gds.log"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(STRIP_PLATFORM)/KLayout/asap7.lyt \
	  --output $(STRIP_BUILD)/klayout.lyt --lef-files $(STRIP_LEFS) --reference-dir $(STRIP_BUILD)
	@GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -rd design_name=lde_strip -rd in_def=$(STRIP_BUILD)/6_final.def \
	  -rd in_files="$(STRIP_CELL_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$(STRIP_BUILD)/klayout.lyt \
	  -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py > $(STRIP_BUILD)/logs/6_gds.log 2>&1 \
	  || { tail -n 20 $(STRIP_BUILD)/logs/6_gds.log; rm -f $@; exit 1; }
	@grep -E 'ERROR|WARNING' $(STRIP_BUILD)/logs/6_gds.log || true
	@echo "wrote $@"

# hand-off views: abstract and one timing view per corner, each corner in a
# session of its own
strip-views: $(STRIP_BUILD)/lde_strip.lef $(foreach corner,$(STRIP_VIEW_CORNERS),$(STRIP_BUILD)/lde_strip_$(corner).lib)

$(STRIP_BUILD)/lde_strip.lef: $(STRIP_BUILD)/6_final.odb $(call content,$(STRIP_SCRIPTS)/strip_abstract.tcl)
	$(call strip_stage,strip_abstract.tcl,7_abstract)

$(STRIP_BUILD)/lde_strip_%.lib: $(STRIP_BUILD)/6_final.odb $(call content,$(STRIP_SCRIPTS)/strip_views.tcl) $(call content,$(STRIP_VIEW_SDC)) \
                                $(call content,$(STRIP_SCRIPTS)/view_limits.tcl) $(call content,$(STRIP_VIEW_LIMITS))
	$(call strip_stage,strip_views.tcl,7_views_$*,STRIP_VIEW_CORNER=$* VIEW_LIMITS_SDC=$(STRIP_VIEW_LIMITS))

# The SDC of each mode is written by the timer from the mode's constraint
# file on the routed database, because that file calls the signoff
# procedures for its port budgets.
STRIP_MODE_SDCS = $(foreach mode,$(STRIP_VIEW_MODES),$(STRIP_BUILD)/lde_strip_$(mode).sdc)
strip-sdc: $(STRIP_MODE_SDCS)

$(STRIP_MODE_SDCS): $(STRIP_BUILD)/lde_strip_%.sdc: $(STRIP_BUILD)/6_final.odb $(call content,$(STRIP_SCRIPTS)/handoff_sdc.tcl) \
                                                    $(call content,$(STRIP_HOME)/constraints/lde_strip/%.sdc)
	$(call strip_stage,handoff_sdc.tcl,7_sdc_$*,HANDOFF_LEVEL=lde_strip HANDOFF_CONSTRAINTS=$(STRIP_HOME)/constraints/lde_strip/$*.sdc HANDOFF_SDC=$@)

# picture of the routed partition for the run records
strip-image: $(STRIP_BUILD)/6_final.gds $(STRIP_SCRIPTS)/layout_image.py
	klayout -zz -rd gds=$< -rd png=$(STRIP_HOME)/runs/lde_strip_layout.png -rd layers=20,30,40,50 \
	  -rd size=700x720 -r $(STRIP_SCRIPTS)/layout_image.py

strip-report: $(STRIP_BUILD)/3_place.odb $(call content,$(STRIP_SCRIPTS)/strip_report.tcl)
	$(call strip_stage,strip_report.tcl,3_5_report)

strip-clean:
	rm -rf $(STRIP_BUILD)

# drop estimate on the placed partition, fed at the landing points
strip-ir: $(STRIP_BUILD)/3_place.odb $(call content,$(STRIP_SCRIPTS)/strip_ir.tcl)
	$(call strip_stage,strip_ir.tcl,3_6_ir)

# sign-off's early checks on the placed partition
strip-early: $(STRIP_BUILD)/3_place.odb
	signoff run signoff/lde_strip.toml --early $<
