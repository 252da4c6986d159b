# TEG_CHIP ECO
# The repair round is written as a flow variant (eco by default), whose fill stage leads to
# the flow's final report and GDS. Trials take a variant of their own.
CHIP_ECO_VARIANT ?= eco
# Setup is repaired with 0.3 ns in hand, because the repair session reads both corners at
# once and left the summer 0.015 ns short at the slow corner alone with 0.1 ns.
CHIP_ECO_SETUP_MARGIN ?= 0.3
CHIP_ECO_HOLD_MARGIN ?= 0.1
CHIP_ECO_SLEW_MARGIN ?= 10
CHIP_ECO_FUNC_SDC ?= constraints/teg_chip.func.sdc
CHIP_ECO_SHIFT_SDC ?= constraints/teg_chip.shift.sdc
CHIP_ECO_SIGNOFF_PARASITICS ?= build/signoff/teg_chip/parasitics

chip_eco_base = $(teg_chip_work)/results/ihp-sg13g2/teg_chip/base
chip_eco_results = $(teg_chip_work)/results/ihp-sg13g2/teg_chip/$(CHIP_ECO_VARIANT)
chip_eco_logs = $(teg_chip_work)/logs/ihp-sg13g2/teg_chip/$(CHIP_ECO_VARIANT)
chip_eco_settings = FLOW_VARIANT=$(CHIP_ECO_VARIANT) \
	ECO_ODB=$(abspath $(chip_eco_base))/6_final.odb \
	ECO_SPEF_slow=$(abspath $(chip_eco_results))/routed_slow.spef \
	ECO_SPEF_fast=$(abspath $(chip_eco_results))/routed_fast.spef \
	ECO_FUNC_SDC=$(abspath $(CHIP_ECO_FUNC_SDC)) ECO_SHIFT_SDC=$(abspath $(CHIP_ECO_SHIFT_SDC)) \
	ECO_SETUP_MARGIN=$(CHIP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(CHIP_ECO_HOLD_MARGIN) \
	ECO_SLEW_MARGIN=$(CHIP_ECO_SLEW_MARGIN)

# Liberty by corner, as sign-off reads it: cells, pads, tables and the partition's views
chip_eco_lib = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
chip_eco_table = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist
chip_eco_libs_slow = $(chip_eco_lib)/sg13g2_stdcell_slow_1p08V_125C.lib $(chip_eco_lib)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(chip_eco_table)_slow_1p08V_125C.lib $(teg_chip_views)/teg_target_slow.lib
chip_eco_libs_fast = $(chip_eco_lib)/sg13g2_stdcell_fast_1p32V_m40C.lib $(chip_eco_lib)/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
	$(chip_eco_table)_fast_1p32V_m55C.lib $(teg_chip_views)/teg_target_fast.lib

# $(call chip_eco_extract,DATABASE,PREFIX)
chip_eco_extract = EXTRACT_ODB=$(1) EXTRACT_DIR=$(chip_eco_results) EXTRACT_PREFIX=$(2) \
	RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
	openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/teg_target/extract.tcl \
	    >$(chip_eco_results)/$(2)extract.log 2>&1 || { tail $(chip_eco_results)/$(2)extract.log; exit 1; }

# $(call chip_eco_timing,DATABASE,SPEF PREFIX,REPORT)
# One session for each mode and corner, each line of the report tagged with both.
chip_eco_timing = rm -f $(3); \
	for mode in func shift; do \
	    sdc=$(CHIP_ECO_FUNC_SDC); [ $$mode = shift ] && sdc=$(CHIP_ECO_SHIFT_SDC); \
	    for corner in slow fast; do \
	        libs="$(chip_eco_libs_slow)"; [ $$corner = fast ] && libs="$(chip_eco_libs_fast)"; \
	        TIMING_LIBS="$$libs" TIMING_ODB=$(1) TIMING_SPEF=$(2)$$corner.spef TIMING_SDC=$$sdc \
	        TIMING_MODE=$$mode TIMING_CORNER=$$corner \
	        openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/teg_chip/eco_timing.tcl \
	            >$(3).$$mode.$$corner.log 2>&1 || { tail $(3).$$mode.$$corner.log; exit 1; }; \
	        grep '^TIMING' $(3).$$mode.$$corner.log >>$(3); \
	    done; \
	done; \
	cat $(3)

# Total net capacitance of a SPEF in pF
chip_eco_capacitance = awk '/^\*C_UNIT/ { unit = $$2 } /^\*D_NET/ { total += $$3 } END { printf "%.3f pF\n", total * unit }'

.PHONY: chip-eco chip-eco-extract chip-eco-repair chip-eco-gds chip-eco-timing chip-eco-kept chip-eco-parasitics
chip-eco-extract: ## the routed chip extracted at the slow and fast corners
	mkdir -p $(chip_eco_results)
	$(call chip_eco_extract,$(chip_eco_base)/6_final.odb,routed_)
	ls -l $(chip_eco_results)/routed_slow.spef $(chip_eco_results)/routed_fast.spef

chip-eco-repair: ## slew, setup, hold and shift hold repair on the routed chip, then the changes placed and routed
	$(call orfs,teg_chip,$(chip_eco_settings) run RUN_SCRIPT=$(ROOT)/flow/teg_chip/eco.tcl RUN_LOG_NAME_STEM=6_0_eco)
	grep -E '^ECO' $(chip_eco_logs)/6_0_eco.log
	grep -E 'Total number of violations' $(chip_eco_logs)/6_0_eco.log | tail -1

# The seal ring takes the die from the routed layout itself, and its width runs along y.
# Sign-off's chip variable names one folder for the netlist, the database and the layout,
# so the variant's folder links the synthesised netlist of base.
chip_eco_klayout = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

# A functional ECO links its own synthesis instead.
CHIP_ECO_SYNTH ?= ../base/1_2_yosys.v

chip-eco-gds: ## final report and GDS of the ECO variant, with seal ring and fill
	$(call orfs,teg_chip,FLOW_VARIANT=$(CHIP_ECO_VARIANT) do-6_report do-gds)
	ln -sf $(CHIP_ECO_SYNTH) $(chip_eco_results)/1_2_yosys.v
	die=($$(awk '$$1 == "DIEAREA" { print $$7 / 1000, $$8 / 1000 }' $(chip_eco_results)/6_final.def)); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(chip_eco_klayout) klayout -n sg13g2 -zz -r $(chip_eco_klayout)/tech/scripts/sealring.py \
	    -rd width=$${die[1]} -rd height=$${die[0]} -rd output=$(abspath $(chip_eco_results))/seal_ring.gds
	KEEPOUT_ODB=$(chip_eco_results)/6_final.odb openroad -no_init -no_splash -exit scripts/keepout/keepout_box.tcl \
	    >$(chip_eco_results)/keepout_box.log 2>&1 || { cat $(chip_eco_results)/keepout_box.log; exit 1; }
	$(PYTHON_EXE) flow/common/fill.py $(chip_eco_results)/6_final.gds teg_chip \
	    --seal-ring $(chip_eco_results)/seal_ring.gds --clear-cells teg_target 'RM_IHPSG13_*' \
	    --keep-out $$(sed -n 's/^keepout //p' $(chip_eco_results)/keepout_box.log) --dense-metals Metal1
	ls -l $(chip_eco_results)/6_final.gds

chip-eco-timing: ## the ECO layout extracted again and timed one mode and corner at a time
	$(call chip_eco_extract,$(chip_eco_results)/6_final.odb,eco_)
	$(call chip_eco_timing,$(chip_eco_results)/6_final.odb,$(chip_eco_results)/eco_,$(chip_eco_results)/timing_eco.txt)

# KEPT NETS
# The clock nets and the DAC lanes are kept from the repair, but the detailed router may
# still move their wires. Their shapes in the ECO layout are compared with the routed
# chip's, and those that differ are listed.
chip_eco_kept = openroad -no_init -no_splash -exit flow/teg_chip/eco_kept.tcl >/dev/null

# The layout that an ECO starts from
CHIP_ECO_START ?= $(chip_eco_base)/6_final.odb

chip-eco-kept: ## clock and DAC lane nets whose wires differ between the routed chip and its ECO
	KEPT_ODB=$(CHIP_ECO_START) KEPT_OUTPUT=$(chip_eco_results)/kept_base.txt $(chip_eco_kept)
	KEPT_ODB=$(chip_eco_results)/6_final.odb KEPT_OUTPUT=$(chip_eco_results)/kept_eco.txt $(chip_eco_kept)
	diff $(chip_eco_results)/kept_base.txt $(chip_eco_results)/kept_eco.txt | awk '$$1 == ">" { print $$2 }' \
	    >$(chip_eco_results)/kept_changed.txt
	echo "kept nets with changed wires: $$(wc -l <$(chip_eco_results)/kept_changed.txt) of $$(wc -l <$(chip_eco_results)/kept_base.txt)"
	grep -E '^(clk_trunk|clk_tap|clk_adc|clk_spi|dac)' $(chip_eco_results)/kept_changed.txt || true

chip-eco: ## extraction, repair round, final report, GDS with seal ring and fill, and timing of the routed chip's ECO
	mkdir -p $(chip_eco_results)
	rm -f $(chip_eco_results)/steps.txt
	for step in chip-eco-extract chip-eco-repair chip-eco-gds chip-eco-timing chip-eco-kept; do \
	    /usr/bin/time -f "$$step %e s" -a -o $(chip_eco_results)/steps.txt \
	        $(MAKE) --no-print-directory $$step || exit 1; \
	done
	ln -sf results/ihp-sg13g2/teg_chip/$(CHIP_ECO_VARIANT)/6_final.odb $(teg_chip_work)/teg_chip.$(CHIP_ECO_VARIANT).odb
	cat $(chip_eco_results)/steps.txt

# PARASITICS CHECK
# Our extraction of the routed chip against sign-off's of the same layout: total net
# capacitance and the timing of every mode and corner with each set of files.
chip-eco-parasitics: chip-eco-extract ## our extraction of the routed chip against sign-off's
	for corner in slow fast; do \
	    signoff=$(CHIP_ECO_SIGNOFF_PARASITICS)/$$( [ $$corner = slow ] && echo slow_1p08V_125C || echo fast_1p32V_m40C ).spef; \
	    ln -sf $(abspath $$signoff) $(chip_eco_results)/signoff_$$corner.spef; \
	    echo "$$corner own $$($(chip_eco_capacitance) $(chip_eco_results)/routed_$$corner.spef)," \
	        "sign-off $$($(chip_eco_capacitance) $$signoff)," \
	        "lines that differ $$(diff <(grep -v '^\*DATE' $(chip_eco_results)/routed_$$corner.spef) <(grep -v '^\*DATE' $$signoff) | grep -c '^[<>]')"; \
	done | tee $(chip_eco_results)/parasitics.txt
	$(call chip_eco_timing,$(chip_eco_base)/6_final.odb,$(chip_eco_results)/routed_,$(chip_eco_results)/timing_routed.txt)
	$(call chip_eco_timing,$(chip_eco_base)/6_final.odb,$(chip_eco_results)/signoff_,$(chip_eco_results)/timing_signoff.txt)
