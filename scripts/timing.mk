# PROJECT TIMING CHECKS
TIMING_BUILD := $(BUILD)/timing$(variant_suffix)
TIMING_THREADS ?= 4
timing_scripts := scripts/timing
timing_openroad := openroad -no_init -no_splash -threads $(TIMING_THREADS) -exit
timing_corners := slow fast

# Latest database of each level that has a clock tree, which the flows leave in place. A
# level's ECO round, where it has one, comes after its base flow. The chip's CHIP_VARIANT,
# when it is not eco, is read alone.
timing_round = $(if $(wildcard $(BUILD)/$(1)/results/ihp-sg13g2/$(1)/eco/6_final.odb),eco,base)
timing_results = $(BUILD)/$(1)/results/ihp-sg13g2/$(1)/$(if $(call variant_level,$(1)),$(CHIP_VARIANT),$(call timing_round,$(1)))
timing_tree_odb = $(firstword $(wildcard $(addprefix $(call timing_results,$(1))/,6_final.odb 5_route.odb 5_1_grt.odb 4_cts.odb)))
timing_views := $(or $(teg_chip_views),$(BUILD)/teg_target/views)

.PHONY: timing-checks timing-checks-bad check-lane-skew check-lane-skew-bad
timing-checks: check-lane-skew check-clock-levels check-flat-timing check-netlist ## project timing and netlist checks
timing-checks-bad: check-lane-skew-bad check-clock-levels-bad check-flat-timing-bad check-netlist-bad ## each of them on its bad input

# PER-LANE SKEW
lane_build := $(TIMING_BUILD)/lane
LANE_ODB ?= $(call timing_tree_odb,teg_chip)

# $(call lane_run,DATABASE,FOLDER)
lane_run = \
	odb='$(1)'; \
	if [ -z "$$odb" ]; then echo "FAIL check-lane-skew: no teg_chip database with a clock tree"; exit 1; fi; \
	mkdir -p $(2); \
	echo "teg_chip: $$odb ($$(date -r $$odb '+%F %T'))"; \
	for corner in $(timing_corners); do \
	    LANE_CORNER=$$corner LANE_ODB=$$odb LANE_CSV=$(2)/$$corner.csv LANE_VIEWS=$(timing_views) \
	    LANE_SDC=constraints/teg_chip.func.sdc $(timing_openroad) $(timing_scripts)/lane_skew.tcl \
	        >$(2)/$$corner.log 2>&1 || { grep -E '^(FAIL|Error)' $(2)/$$corner.log || tail -5 $(2)/$$corner.log; \
	        echo "FAIL check-lane-skew: the $$corner session stopped"; exit 1; }; \
	done; \
	python3 $(timing_scripts)/lane_report.py $(addprefix $(2)/,$(addsuffix .csv,$(timing_corners))) \
	    --csv $(2)/lane_skew.csv --table $(2)/lane_skew.rst

check-lane-skew: ## per-lane skew of the converter lanes at both corners, table for hand-off
	$(call variant_needs,check-lane-skew,$(chip_variant_results)/6_final.odb)
	@$(call lane_run,$(LANE_ODB),$(lane_build))
	@cp $(lane_build)/lane_skew.csv $(lane_build)/lane_skew.rst $(TIMING_BUILD)/

# The same check on a copy of the chip whose adc_q[4] capture path has two delay gates
# must fail on the adc_q lane.
lane_bad := $(TIMING_BUILD)/lane_bad
check-lane-skew-bad: ## the lane check fails on a chip with one ADC bit delayed
	$(call variant_needs,check-lane-skew-bad,$(chip_variant_results)/6_final.odb)
	@odb='$(LANE_ODB)'; [ -n "$$odb" ] || { echo "FAIL check-lane-skew-bad: no teg_chip database with a clock tree"; exit 1; }; \
	mkdir -p $(lane_bad); \
	TIMING_SCRIPTS=$(timing_scripts) LANE_VIEWS=$(timing_views) LANE_ODB=$$odb LANE_BAD_ODB=$(lane_bad)/teg_chip.odb \
	    $(timing_openroad) tests/cases/make_lane_bad.tcl >$(lane_bad)/make.log 2>&1 \
	    || { tail $(lane_bad)/make.log; exit 1; }
	@if ( $(call lane_run,$(lane_bad)/teg_chip.odb,$(lane_bad)) ) >$(lane_bad)/check.log 2>&1; then \
	    cat $(lane_bad)/check.log; echo "FAIL check-lane-skew-bad: the check passed"; exit 1; \
	elif ! grep -q '^FAIL check-lane-skew: slow adc_q: spread' $(lane_bad)/check.log; then \
	    cat $(lane_bad)/check.log; echo "FAIL check-lane-skew-bad: the check failed, but not on adc_q"; exit 1; \
	fi
	@grep '^FAIL' $(lane_bad)/check.log
	@echo "PASS check-lane-skew-bad: the delayed adc_q bit was caught"

# LEVELS FOR FLAT TIMING
# Each level's final netlist and SPEF once it is routed, copied with nets renamed apart from
# instances of the same name. Before that, a netlist written from its latest database and
# parasitics estimated from its placement.
levels_build := $(TIMING_BUILD)/levels
timing_level_odb = $(firstword $(wildcard $(addprefix $(call timing_results,$(1))/,6_final.odb 5_route.odb 5_1_grt.odb 4_cts.odb 3_place.odb)))

# $(call level_prepare,LEVEL,CHECK)
level_prepare = \
	results=$(call timing_results,$(1)); folder=$(levels_build)/$(1); \
	rm -rf $$folder; mkdir -p $$folder; \
	if [ -f $$results/6_final.v ] && [ -f $$results/6_final.spef ]; then \
	    python3 $(timing_scripts)/split_names.py $$results/6_final.v $$results/6_final.spef $$folder || exit 1; \
	    echo "extracted, 6_final.spef" >$$folder/source.txt; echo 1 >$$folder/tree.txt; \
	else \
	    odb='$(call timing_level_odb,$(1))'; \
	    [ -n "$$odb" ] || { echo "FAIL $(2): no netlist or placed database of $(1)"; exit 1; }; \
	    LEVEL_ODB=$$odb LEVEL_OUT=$$folder $(timing_openroad) $(timing_scripts)/write_level.tcl \
	        >$$folder/write.log 2>&1 || { tail -5 $$folder/write.log; echo "FAIL $(2): $(1) netlist not written"; exit 1; }; \
	fi; \
	echo "$(1): $$(cat $$folder/source.txt)"

# $(call flat_session,SCRIPT,MODE,CORNER,LEVELS,OUTPUT,CHECK)
flat_session = \
	FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_CHIP=$(4)/teg_chip FLAT_TARGET=$(4)/teg_target \
	FLAT_SDC=constraints/teg_chip.$(2).sdc FLAT_CSV=$(5).csv \
	FLAT_CLOCK_MODEL=$(if $(filter func,$(2)),flow/teg_chip/clock_model.sdc) \
	sta -no_init -no_splash -threads $(TIMING_THREADS) -exit $(timing_scripts)/$(1) >$(5).log 2>&1 \
	|| grep -q '^FAIL $(6):' $(5).log \
	|| { grep -E '^(FAIL|Error)' $(5).log || tail -5 $(5).log; echo "FAIL $(6): the $(2) $(3) session stopped"; }

.PHONY: timing-levels check-clock-levels check-clock-levels-bad check-flat-timing check-flat-timing-bad
timing-levels:
	$(call variant_needs,$(or $(TIMING_CHECK),timing-levels),$(addprefix $(chip_variant_results)/6_final.,odb v spef))
	@$(call level_prepare,teg_target,$(or $(TIMING_CHECK),timing-levels))
	@$(call level_prepare,teg_chip,$(or $(TIMING_CHECK),timing-levels))

# CLOCKS ACROSS THE LEVELS
clocks_build := $(TIMING_BUILD)/clocks

# $(call clock_run,LEVELS,FOLDER)
clock_run = \
	mkdir -p $(2); status=0; \
	for corner in $(timing_corners); do \
	    $(call flat_session,clock_levels.tcl,func,$$corner,$(1),$(2)/$$corner,check-clock-levels); \
	    grep -E '^(parasitics|slow|fast|core_clk|bank|adc_dco|FAIL|PASS)' $(2)/$$corner.log; \
	    grep -q '^PASS check-clock-levels' $(2)/$$corner.log || status=1; \
	done; \
	exit $$status

check-clock-levels: ## core_clk and adc_dco insertion and skew over the flat chip at both corners
	@$(MAKE) --no-print-directory timing-levels TIMING_CHECK=check-clock-levels
	@$(call clock_run,$(levels_build),$(clocks_build))

# The partition's netlist with two delay gates in front of one bank's A_CLK must fail on
# that bank's advance, in every copy.
clocks_bad := $(TIMING_BUILD)/clocks_bad
check-clock-levels-bad: ## the clock check fails on a partition with one bank clock delayed
	@$(MAKE) --no-print-directory timing-levels TIMING_CHECK=check-clock-levels-bad
	@rm -rf $(clocks_bad); mkdir -p $(clocks_bad)/levels; \
	cp -rL $(levels_build)/teg_chip $(levels_build)/teg_target $(clocks_bad)/levels/; \
	python3 tests/cases/delay_pin.py $(levels_build)/teg_target/netlist.v \
	    'u_delay_line.g_bank[2].u_bank.u_sram' A_CLK 2 $(clocks_bad)/levels/teg_target/netlist.v \
	    --spef $(levels_build)/teg_target/parasitics.spef $(clocks_bad)/levels/teg_target/parasitics.spef
	@if ( $(call clock_run,$(clocks_bad)/levels,$(clocks_bad)) ) >$(clocks_bad)/check.log 2>&1; then \
	    cat $(clocks_bad)/check.log; echo "FAIL check-clock-levels-bad: the check passed"; exit 1; \
	fi; \
	for copy in 0 1 2 3; do \
	    grep -q "^FAIL check-clock-levels: slow bank pin u_target$$copy/u_delay_line.g_bank\[2\].u_bank.u_sram/A_CLK" \
	        $(clocks_bad)/check.log || { cat $(clocks_bad)/check.log; \
	        echo "FAIL check-clock-levels-bad: bank 2 of u_target$$copy not caught"; exit 1; }; \
	done
	@grep '^FAIL.*bank pin' $(clocks_bad)/check.log
	@echo "PASS check-clock-levels-bad: the delayed bank clock was caught in every copy"

# FLAT TIMING
flat_build := $(TIMING_BUILD)/flat
timing_modes := func shift

# $(call flat_run,LEVELS,FOLDER)
flat_run = \
	mkdir -p $(2); rm -f $(2)/*.csv; \
	for mode in $(timing_modes); do for corner in $(timing_corners); do \
	    $(call flat_session,flat_timing.tcl,$$mode,$$corner,$(1),$(2)/$${mode}_$$corner,check-flat-timing); \
	    grep -E '^(parasitics|sdc)' $(2)/$${mode}_$$corner.log | sed "s/^/$$mode $$corner /"; \
	done; done; \
	python3 $(timing_scripts)/flat_report.py $(2)/*.csv

check-flat-timing: ## setup and hold of the flat chip in every mode at both corners
	@$(MAKE) --no-print-directory timing-levels TIMING_CHECK=check-flat-timing
	@$(call flat_run,$(levels_build),$(flat_build))

# The partition's netlist with 24 delay gates (about 15 ns) in front of out_valid's
# register must fail on setup at that register, in func at the slow corner.
flat_bad := $(TIMING_BUILD)/flat_bad
check-flat-timing-bad: ## the flat check fails on a partition with one register's data delayed
	@$(MAKE) --no-print-directory timing-levels TIMING_CHECK=check-flat-timing-bad
	@rm -rf $(flat_bad); mkdir -p $(flat_bad)/levels; \
	cp -rL $(levels_build)/teg_chip $(levels_build)/teg_target $(flat_bad)/levels/; \
	python3 tests/cases/delay_pin.py $(levels_build)/teg_target/netlist.v 'out_valid$$_DFF_PN0_' D 24 \
	    $(flat_bad)/levels/teg_target/netlist.v \
	    --spef $(levels_build)/teg_target/parasitics.spef $(flat_bad)/levels/teg_target/parasitics.spef
	@if ( $(call flat_run,$(flat_bad)/levels,$(flat_bad)) ) >$(flat_bad)/check.log 2>&1; then \
	    cat $(flat_bad)/check.log; echo "FAIL check-flat-timing-bad: the check passed"; exit 1; \
	elif ! grep -q '^FAIL check-flat-timing: func slow setup WNS .* at u_target[0-3]/out_valid\$$_DFF_PN0_/D' $(flat_bad)/check.log; then \
	    cat $(flat_bad)/check.log; echo "FAIL check-flat-timing-bad: the check failed, but not at out_valid"; exit 1; \
	fi
	@grep '^FAIL' $(flat_bad)/check.log
	@echo "PASS check-flat-timing-bad: the delayed register was caught"

# NETLIST CHECKS
netlist_build := $(TIMING_BUILD)/netlist
netlist_lefs := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

# $(call netlist_run,LEVEL,DESIGN,LOG)
netlist_run = \
	design='$(2)'; \
	if [ -z "$$design" ]; then echo "FAIL check-netlist: no placed database of $(1)"; exit 1; fi; \
	NETLIST_LEVEL=$(1) NETLIST_DESIGN=$$design NETLIST_LEFS='$(netlist_lefs)' \
	    $(timing_openroad) $(timing_scripts)/netlist_checks.tcl >$(3) 2>&1; \
	grep -E '^($(1):|FAIL|PASS|Error)' $(3); \
	grep -q '^PASS check-netlist: $(1)' $(3)

.PHONY: check-netlist check-netlist-bad
check-netlist: ## clock gate test enables on scan_en at both levels, partition density by region
	$(call variant_needs,check-netlist,$(chip_variant_results)/6_final.odb)
	@mkdir -p $(netlist_build); status=0; \
	( $(call netlist_run,teg_target,$(call timing_level_odb,teg_target),$(netlist_build)/teg_target.log) ) || status=1; \
	( $(call netlist_run,teg_chip,$(call timing_level_odb,teg_chip),$(netlist_build)/teg_chip.log) ) || status=1; \
	exit $$status

# The generated bad case has two clock gates off scan_en and a packed channel, and the
# check must name all three faults.
netlist_bad_case := tests/cases/netlist_bad.def
check-netlist-bad: ## the netlist check fails on a partition with known faults
	@mkdir -p $(netlist_build)
	python3 tests/cases/make_netlist_bad.py $(netlist_build)/netlist_bad.def
	cmp $(netlist_build)/netlist_bad.def $(netlist_bad_case)
	@if ( $(call netlist_run,teg_target,$(netlist_bad_case),$(netlist_build)/bad.log) ) >/dev/null; then \
	    cat $(netlist_build)/bad.log; echo "FAIL check-netlist-bad: the check passed"; exit 1; \
	fi
	@for fault in 'gate1/SCE takes test_mode' 'gate2/SCE takes tied' 'channel density'; do \
	    grep -q "^FAIL check-netlist: teg_target $$fault" $(netlist_build)/bad.log \
	        || { cat $(netlist_build)/bad.log; echo "FAIL check-netlist-bad: '$$fault' not found"; exit 1; }; \
	done
	@if grep -q 'gate0' $(netlist_build)/bad.log; then \
	    echo "FAIL check-netlist-bad: gate0, on scan_en through a buffer, was refused"; exit 1; \
	fi
	@grep '^FAIL' $(netlist_build)/bad.log
	@echo "PASS check-netlist-bad: every fault of the bad case was found"
