# PROJECT CHECKS
# The checks read the chip from one variant of its flow, the released ECO round unless
# CHIP_VARIANT names another. Another variant is read from its own folder alone, never
# from an older round, and its outputs go to folders that carry its name. The partition
# is read from its own rounds whatever the variant.
CHIP_VARIANT ?= eco
chip_variant_results = $(BUILD)/teg_chip/results/ihp-sg13g2/teg_chip/$(CHIP_VARIANT)
variant_suffix = $(if $(filter eco,$(CHIP_VARIANT)),,_$(CHIP_VARIANT))
variant_level = $(and $(filter teg_chip,$(1)),$(variant_suffix))

# $(call variant_needs,CHECK,FILES) stops a check on another variant that lacks a file.
variant_needs = $(if $(variant_suffix),@for file in $(2); do \
	[ -f $$file ] || { echo "FAIL $(1): CHIP_VARIANT=$(CHIP_VARIANT) has no $$file"; exit 1; }; done)

CHECKS_BUILD := $(BUILD)/checks$(variant_suffix)
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref

.PHONY: checks check-reset-x check-reset-x-bad check-scan check-scan-bad check-keepout check-keepout-bad

checks: check-reset-x check-reset-x-bad check-scan check-scan-bad check-keepout check-keepout-bad ## own checks and their bad inputs

# PAD MODELS
# The kit declares the pad pin of every pad inout. Icarus refuses an inout pin on a
# variable port such as teg_chip's "output logic dac_i", and Verilator one on an input
# port of a netlist. This copy declares the pad pin of input pads an input and that of
# output pads an output, which is all each of them does.
io_model := $(CHECKS_BUILD)/sg13g2_io.v
$(io_model): $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v scripts/checks.mk
	mkdir -p $(@D)
	sed -E -e '/^module sg13g2_IOPadOut/,/^endmodule/ s/^(\s*)inout pad;/\1output pad;/' \
	    -e '/^module sg13g2_IOPadIn /,/^endmodule/ s/^(\s*)inout pad;/\1input pad;/' $< >$@
	test $$(grep -c '^\s*output pad;' $@) -eq 3 && test $$(grep -c '^\s*input pad;' $@) -eq 1

# FOUR-STATE RESET SIMULATION
reset_x_build := $(CHECKS_BUILD)/reset_x
CHECKS_DESIGN ?= design.json
design_rtl = $(if $(wildcard $(1)),$(shell python3 -c "import json; print(' '.join(json.load(open('$(1)'))['files']))"))
reset_x_rtl = $(call design_rtl,$(CHECKS_DESIGN))
reset_x_models = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(io_model) \
	$(addprefix $(KIT_REF)/sg13g2_sram/verilog/,RM_IHPSG13_2P_512x32_c2_bm_bist.v RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	    RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)

# $(call reset_x_run,OUTPUT FOLDER,RTL FILES)
reset_x_run = iverilog -g2012 -DFUNCTIONAL -s teg_reset_tb -o $(1)/reset_tb.vvp \
	    $(2) scripts/reset_xsim/teg_reset_tb.sv $(reset_x_models) >$(1)/compile.log 2>&1 \
	    || { grep -v 'sorry:' $(1)/compile.log; exit 1; }; \
	vvp -n $(1)/reset_tb.vvp >$(1)/run.log 2>&1; \
	grep -E '^(X at|stream|[0-9]+ (checks|samples)|PASS|FAIL)' $(1)/run.log; \
	grep -q '^PASS reset_x' $(1)/run.log

check-reset-x: $(io_model) ## four-state simulation: no control output unknown after rst_n
	$(if $(wildcard $(CHECKS_DESIGN)),,@echo "FAIL check-reset-x: no design file $(CHECKS_DESIGN)"; exit 1)
	@mkdir -p $(reset_x_build)
	@$(call reset_x_run,$(reset_x_build),$(reset_x_rtl))

# The same run on a copy of the released RTL whose SPI request toggle has lost its reset
# must fail, and must name that toggle.
reset_x_bad := $(CHECKS_BUILD)/reset_x_bad
reset_x_bad_rtl = $(call design_rtl,design.json)
check-reset-x-bad: $(io_model) ## the reset simulation fails on RTL with one reset removed
	rm -rf $(reset_x_bad)
	mkdir -p $(reset_x_bad)/rtl
	cp $(reset_x_bad_rtl) $(reset_x_bad)/rtl/
	scripts/reset_xsim/remove_line.py rtl/teg_spi.sv 'request_toggle <= 1'"'"'b0;' $(reset_x_bad)/rtl/teg_spi.sv
	@if ( $(call reset_x_run,$(reset_x_bad),$(addprefix $(reset_x_bad)/,$(reset_x_bad_rtl))) ); then \
	    echo "FAIL check-reset-x-bad: the run passed without the reset"; exit 1; \
	elif ! grep -q '^X at .*dut.request_toggle' $(reset_x_bad)/run.log; then \
	    echo "FAIL check-reset-x-bad: the run failed, but not on request_toggle"; exit 1; \
	else \
	    echo "PASS check-reset-x-bad: the run failed on the toggle without its reset"; \
	fi

# SCAN SHIFT SIMULATION
scan_build := $(CHECKS_BUILD)/scan
scan_liberty := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
scan_views := $(scan_liberty) $(KIT_REF)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
	$(addprefix $(KIT_REF)/sg13g2_sram/lib/,RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
	    RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib)
scan_models := $(scan_build)/cells.v scripts/scan_shift/sg13g2_slgcp_1.v $(io_model) \
	$(addprefix $(KIT_REF)/sg13g2_sram/verilog/,RM_IHPSG13_2P_512x32_c2_bm_bist.v RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	    RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)

# The most advanced database of each level
scan_rounds = $(BUILD)/$(1)/results/ihp-sg13g2/$(1)/eco/6_final.odb $(addprefix $(BUILD)/$(1)/results/ihp-sg13g2/$(1)/base/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb)
scan_odb = $(firstword $(wildcard $(if $(call variant_level,$(1)),$(chip_variant_results)/6_final.odb,$(call scan_rounds,$(1)))))

# Standard cells as read_liberty gives them
$(scan_build)/cells.v: $(scan_liberty)
	mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

# $(call scan_netlist,LEVEL)
scan_netlist = \
	odb='$(call scan_odb,$(1))'; \
	if [ -z "$$odb" ]; then echo "FAIL check-scan: no placed database of $(1) under $(BUILD)/$(1)"; exit 1; fi; \
	mkdir -p $(scan_build)/$(1); \
	echo "$(1): netlist from $$odb ($$(date -r $$odb '+%F %T'))"; \
	NETLIST_ODB=$$odb NETLIST_OUT=$(scan_build)/$(1)/netlist.v \
	    openroad -no_init -no_splash -threads 2 -exit scripts/scan_shift/write_netlist.tcl \
	    >$(scan_build)/$(1)/netlist.log 2>&1 || { tail $(scan_build)/$(1)/netlist.log; exit 1; }

# Chains are traced from each scan_out port back to its scan_in port, and the bench
# takes their lengths from that trace. $(call scan_run,FOLDER,TOP,NETLISTS,PARTITIONS,DEFINES)
scan_run = \
	yosys -q -l $(1)/json.log -p "$(foreach view,$(scan_views),read_liberty -lib $(view);) \
	    $(foreach netlist,$(3),read_verilog $(netlist);) write_json $(1)/netlist.json" >/dev/null \
	    || { tail $(1)/json.log; exit 1; }; \
	scripts/scan_shift/trace_chains.py $(1)/netlist.json $(2) $(addprefix --partition ,$(4)) \
	    --include $(1)/chains.vh --report $(1)/chains.txt || exit 1; \
	verilator --binary --timing -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
	    -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -DFUNCTIONAL $(5) --x-initial unique --x-assign unique \
	    --top-module teg_scan_tb --Mdir $(1)/obj -I$(1) -o scan_sim \
	    $(scan_models) $(3) scripts/scan_shift/teg_scan_tb.sv >$(1)/verilator.log 2>&1 \
	    || { grep -A3 '%Error' $(1)/verilator.log | head -30; exit 1; }; \
	$(1)/obj/scan_sim +seed=1 >$(1)/run.log 2>&1; \
	grep -E '^(chain|PASS|FAIL)' $(1)/run.log; \
	grep -q '^PASS scan_shift' $(1)/run.log

.PHONY: check-scan-target check-scan-chip
check-scan: check-scan-target check-scan-chip ## scan shift simulation through every chain of each level

check-scan-target: $(scan_build)/cells.v $(io_model)
	@$(call scan_netlist,teg_target)
	@$(call scan_run,$(scan_build)/teg_target,teg_target,$(scan_build)/teg_target/netlist.v)

check-scan-chip: $(scan_build)/cells.v $(io_model)
	$(call variant_needs,check-scan,$(chip_variant_results)/6_final.odb)
	@$(call scan_netlist,teg_chip)
	@$(call scan_netlist,teg_target)
	@$(call scan_run,$(scan_build)/teg_chip,teg_chip,$(scan_build)/teg_chip/netlist.v \
	    $(scan_build)/teg_target/netlist.v,teg_target,-DCHIP)

# Two bad copies of the partition's netlist with the middle scan flop's link broken. With
# its SCE tied low the trace still passes, and the shift must fail. With its SCD tied low
# the trace itself must fail.
scan_bad := $(CHECKS_BUILD)/scan_bad
check-scan-bad: check-scan-target ## the scan check fails on netlists with one chain link broken
	rm -rf $(scan_bad)
	mkdir -p $(scan_bad)/sce $(scan_bad)/scd
	scripts/scan_shift/break_link.py $(scan_build)/teg_target/netlist.v SCE "1'b0" $(scan_bad)/sce/netlist.v
	scripts/scan_shift/break_link.py $(scan_build)/teg_target/netlist.v SCD "1'b0" $(scan_bad)/scd/netlist.v
	@if ( $(call scan_run,$(scan_bad)/sce,teg_target,$(scan_bad)/sce/netlist.v) ); then \
	    echo "FAIL check-scan-bad: the shift passed with one SCE tied low"; exit 1; \
	elif ! grep -q '^chain 0: first mismatch' $(scan_bad)/sce/run.log; then \
	    echo "FAIL check-scan-bad: the run with one SCE tied low failed before comparing"; exit 1; \
	fi
	@if ( $(call scan_run,$(scan_bad)/scd,teg_target,$(scan_bad)/scd/netlist.v) ) >$(scan_bad)/scd/check.log 2>&1; then \
	    echo "FAIL check-scan-bad: the trace passed with one SCD tied low"; exit 1; \
	elif ! grep -q '^FAIL trace: teg_target: chain reaches the constant 0' $(scan_bad)/scd/check.log; then \
	    cat $(scan_bad)/scd/check.log; echo "FAIL check-scan-bad: the run with one SCD tied low failed elsewhere"; exit 1; \
	else \
	    cat $(scan_bad)/scd/check.log; \
	fi
	@echo "PASS check-scan-bad: both broken links were caught"

# EMPTY KEEP-OUT
# The process monitor's square is read from the routed database, the same source as the
# fill's blockage, and the flattened GDS may hold no shape of any layer inside it.
KEEPOUT_ODB ?= $(chip_variant_results)/6_final.odb
KEEPOUT_GDS ?= $(chip_variant_results)/6_final.gds
keepout_build := $(BUILD)/checks_keepout$(variant_suffix)/check

# $(call keepout_run,GDS,LOG)
keepout_run = \
	mkdir -p $(keepout_build); \
	KEEPOUT_ODB=$(KEEPOUT_ODB) openroad -no_init -no_splash -threads 2 -exit scripts/keepout/keepout_box.tcl \
	    >$(keepout_build)/box.log 2>&1; \
	box=$$(sed -n 's/^keepout //p' $(keepout_build)/box.log); \
	[ -n "$$box" ] || { cat $(keepout_build)/box.log; echo "FAIL check-keepout: no keep-out from $(KEEPOUT_ODB)"; exit 1; }; \
	[ -f $(1) ] || { echo "FAIL check-keepout: no $(1)"; exit 1; }; \
	$(PYTHON_EXE) scripts/keepout/check_keepout.py $(1) teg_chip --box $$box >$(2) 2>&1; \
	status=$$?; cat $(2); exit $$status

check-keepout: ## no shape of any layer inside the keep-out of the chip's GDS
	$(call variant_needs,check-keepout,$(KEEPOUT_ODB) $(KEEPOUT_GDS))
	@$(call keepout_run,$(KEEPOUT_GDS),$(keepout_build)/check.log)

# The kit's window density rules over the keep-out, for the fill beside it
.PHONY: keepout-density
keepout-density: ## density of each layer in the kit's density windows that overlap the keep-out
	@mkdir -p $(keepout_build)
	@KEEPOUT_ODB=$(KEEPOUT_ODB) openroad -no_init -no_splash -threads 2 -exit scripts/keepout/keepout_box.tcl \
	    >$(keepout_build)/box.log 2>&1; \
	box=$$(sed -n 's/^keepout //p' $(keepout_build)/box.log); \
	[ -n "$$box" ] || { cat $(keepout_build)/box.log; echo "FAIL keepout-density: no keep-out from $(KEEPOUT_ODB)"; exit 1; }; \
	$(PYTHON_EXE) scripts/keepout/window_density.py $(KEEPOUT_GDS) teg_chip --box $$box

# A copy of the GDS with one Metal3 shape at the keep-out's centre must fail on it.
keepout_bad := $(BUILD)/checks_keepout$(variant_suffix)/bad
check-keepout-bad: ## the keep-out check fails on a copy of the GDS with a shape inside the keep-out
	$(call variant_needs,check-keepout-bad,$(KEEPOUT_ODB) $(KEEPOUT_GDS))
	@rm -rf $(keepout_bad); mkdir -p $(keepout_bad)
	@KEEPOUT_ODB=$(KEEPOUT_ODB) openroad -no_init -no_splash -threads 2 -exit scripts/keepout/keepout_box.tcl \
	    >$(keepout_bad)/box.log 2>&1; \
	box=$$(sed -n 's/^keepout //p' $(keepout_bad)/box.log); \
	[ -n "$$box" ] || { cat $(keepout_bad)/box.log; echo "FAIL check-keepout-bad: no keep-out from $(KEEPOUT_ODB)"; exit 1; }; \
	$(PYTHON_EXE) tests/cases/make_keepout_bad.py $(KEEPOUT_GDS) teg_chip $(keepout_bad)/teg_chip.gds --box $$box
	@if ( $(call keepout_run,$(keepout_bad)/teg_chip.gds,$(keepout_bad)/check.log) ) >/dev/null; then \
	    cat $(keepout_bad)/check.log; echo "FAIL check-keepout-bad: the check passed"; exit 1; \
	elif ! grep -q '^FAIL check-keepout: layer 30/0: ' $(keepout_bad)/check.log; then \
	    cat $(keepout_bad)/check.log; echo "FAIL check-keepout-bad: the check failed, but not on the Metal3 shape"; exit 1; \
	fi
	@grep '^FAIL' $(keepout_bad)/check.log
	@echo "PASS check-keepout-bad: the Metal3 shape in the keep-out was caught"
