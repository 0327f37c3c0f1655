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

.PHONY: eco-src eco-synth eco-clean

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
