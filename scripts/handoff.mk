# HAND-OFF
HANDOFF := $(BUILD)/handoff
HANDOFF_THREADS ?= 4
handoff_openroad := openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
handoff_scripts := scripts/handoff
handoff_corners := slow typ fast

# SOURCES
# The partition hands off its ECO round and the views written from it. The chip's folder
# may point at a copy of a routed run, for example while the chip flow runs again.
HANDOFF_TARGET_RESULTS ?= $(teg_target_work)/results/ihp-sg13g2/teg_target/eco
HANDOFF_TARGET_VIEWS ?= $(teg_target_work)/views
HANDOFF_CHIP_RESULTS ?= $(teg_chip_work)/results/ihp-sg13g2/teg_chip/eco
HANDOFF_LANE ?= $(BUILD)/timing/lane

handoff_target_in = $(addprefix $(HANDOFF_TARGET_RESULTS)/6_final.,odb gds v spef)
handoff_views_in = $(addprefix $(HANDOFF_TARGET_VIEWS)/teg_target,.lef $(addsuffix .lib,$(addprefix _,$(handoff_corners))))
handoff_chip_in = $(addprefix $(HANDOFF_CHIP_RESULTS)/6_final.,odb gds v spef) \
	$(addprefix $(HANDOFF_CHIP_RESULTS)/eco_,slow.spef fast.spef)
handoff_lane_in = $(addprefix $(HANDOFF_LANE)/lane_skew.,csv rst)

# MISSING INPUTS
# The flows' own folders are built by their targets.
ifeq ($(HANDOFF_CHIP_RESULTS),$(teg_chip_work)/results/ihp-sg13g2/teg_chip/eco)
$(handoff_chip_in) &:
	$(MAKE) --no-print-directory chip-gds chip-eco
else
$(handoff_chip_in):
	@echo "FAIL handoff: $@ is missing"; exit 1
endif

ifeq ($(HANDOFF_TARGET_RESULTS),$(teg_target_work)/results/ihp-sg13g2/teg_target/eco)
$(handoff_target_in) &:
	$(MAKE) --no-print-directory target-gds
	$(MAKE) --no-print-directory target-eco
else
$(handoff_target_in):
	@echo "FAIL handoff: $@ is missing"; exit 1
endif

# The chip flow's rule builds the views where it reads them.
ifneq ($(abspath $(HANDOFF_TARGET_VIEWS)),$(abspath $(teg_chip_views)))
$(handoff_views_in):
	@echo "FAIL handoff: $@ is missing"; exit 1
endif

$(handoff_lane_in):
	@echo "FAIL handoff: $@ is missing, and make check-lane-skew writes it"; exit 1

# FILES
handoff_target := $(HANDOFF)/teg_target
handoff_chip := $(HANDOFF)/teg_chip
handoff_views = .lef $(addprefix _,$(addsuffix .lib,$(handoff_corners)) $(addsuffix .spef,$(handoff_corners))) \
	.gds .v .func.sdc .shift.sdc
handoff_files = $(addprefix $(handoff_target)/teg_target,$(handoff_views)) \
	$(addprefix $(handoff_chip)/teg_chip,$(handoff_views)) \
	$(addprefix $(handoff_chip)/,pinout.csv pinout.rst lane_skew.csv lane_skew.rst)

handoff_copy = @mkdir -p $(@D) && cp $< $@.new && mv $@.new $@

$(addprefix $(handoff_target)/teg_target.,gds v): $(handoff_target)/teg_target.%: $(HANDOFF_TARGET_RESULTS)/6_final.%
	$(handoff_copy)

$(addprefix $(handoff_target)/,$(notdir $(handoff_views_in))): $(handoff_target)/%: $(HANDOFF_TARGET_VIEWS)/%
	$(handoff_copy)

$(addprefix $(handoff_chip)/teg_chip.,gds v): $(handoff_chip)/teg_chip.%: $(HANDOFF_CHIP_RESULTS)/6_final.%
	$(handoff_copy)

# The partition's constraints name the reference register of its built tree.
$(handoff_target)/teg_target.%.sdc: constraints/teg_target.%.sdc $(HANDOFF_TARGET_RESULTS)/6_final.odb \
		$(handoff_target)/teg_target_slow.spef $(handoff_scripts)/target_sdc.tcl
	$(call handoff_session,target_sdc.tcl,target_sdc_$*,the partition's $* constraints,\
	    HANDOFF_LIBS='$(teg_target_libs_slow)' HANDOFF_ODB=$(HANDOFF_TARGET_RESULTS)/6_final.odb \
	    HANDOFF_SPEF=$(handoff_target)/teg_target_slow.spef HANDOFF_SDC=$<)

$(handoff_chip)/%.sdc: constraints/%.sdc
	$(handoff_copy)

$(addprefix $(handoff_chip)/,$(notdir $(handoff_lane_in))): $(handoff_chip)/%: $(HANDOFF_LANE)/%
	$(handoff_copy)

# PARASITICS BY CORNER
# The kit's rules hold one nominal RC corner. The flow's final report writes it as
# 6_final.spef, which is the typical file. The slow and fast files are the same extraction
# with the capacitance scaled through *C_UNIT, as flow/teg_target/extract.tcl writes them.
# The chip's ECO timing extracts its final database that way (eco_slow.spef, eco_fast.spef).
# The partition's eco_*.spef are the input of its useful-skew pass and lack the skew
# buffers, so its final database is extracted here.
$(handoff_target)/teg_target_typ.spef: $(HANDOFF_TARGET_RESULTS)/6_final.spef
	$(handoff_copy)

$(handoff_chip)/teg_chip_typ.spef: $(HANDOFF_CHIP_RESULTS)/6_final.spef
	$(handoff_copy)

$(handoff_chip)/teg_chip_slow.spef $(handoff_chip)/teg_chip_fast.spef: $(handoff_chip)/teg_chip_%.spef: $(HANDOFF_CHIP_RESULTS)/eco_%.spef
	$(handoff_copy)

handoff_extract := $(HANDOFF)/extract
$(handoff_target)/teg_target_slow.spef $(handoff_target)/teg_target_fast.spef &: $(HANDOFF_TARGET_RESULTS)/6_final.odb flow/teg_target/extract.tcl
	@mkdir -p $(handoff_target) $(handoff_extract) $(HANDOFF)/logs
	EXTRACT_ODB=$< EXTRACT_DIR=$(handoff_extract) EXTRACT_PREFIX=teg_target_ \
	    RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
	    $(handoff_openroad) flow/teg_target/extract.tcl >$(HANDOFF)/logs/target_extract.log 2>&1 \
	    || { tail -5 $(HANDOFF)/logs/target_extract.log; echo "FAIL handoff: the partition's extraction stopped"; exit 1; }
	mv $(handoff_extract)/teg_target_slow.spef $(handoff_extract)/teg_target_fast.spef $(handoff_target)/

# CHIP VIEWS
# $(call handoff_session,SCRIPT,LOG,WHAT,SETTINGS)
handoff_session = \
	@mkdir -p $(@D) $(HANDOFF)/logs; \
	$(4) HANDOFF_OUT=$@.new $(handoff_openroad) $(handoff_scripts)/$(1) >$(HANDOFF)/logs/$(2).log 2>&1 \
	    && [ -s $@.new ] || { tail -5 $(HANDOFF)/logs/$(2).log; echo "FAIL handoff: $(3) not written"; exit 1; }; \
	mv $@.new $@

$(handoff_chip)/teg_chip.lef: $(HANDOFF_CHIP_RESULTS)/6_final.odb $(handoff_scripts)/chip_lef.tcl
	$(call handoff_session,chip_lef.tcl,chip_lef,the chip's LEF,HANDOFF_ODB=$<)

handoff_lib := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
handoff_table := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist
handoff_libs_slow = $(handoff_lib)/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(handoff_lib)/sg13g2_io_slow_1p08V_3p0V_125C.lib $(handoff_table)_slow_1p08V_125C.lib
handoff_libs_typ = $(handoff_lib)/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(handoff_lib)/sg13g2_io_typ_1p2V_3p3V_25C.lib $(handoff_table)_typ_1p20V_25C.lib
handoff_libs_fast = $(handoff_lib)/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(handoff_lib)/sg13g2_io_fast_1p32V_3p6V_m40C.lib $(handoff_table)_fast_1p32V_m55C.lib

$(handoff_chip)/teg_chip_%.lib: $(HANDOFF_CHIP_RESULTS)/6_final.odb $(handoff_chip)/teg_chip_%.spef \
		$(HANDOFF_TARGET_VIEWS)/teg_target_%.lib constraints/teg_chip.func.sdc $(handoff_scripts)/chip_liberty.tcl
	$(call handoff_session,chip_liberty.tcl,chip_$*,the chip's $* Liberty,HANDOFF_CORNER=$* \
	    HANDOFF_LIBS='$(handoff_libs_$*) $(HANDOFF_TARGET_VIEWS)/teg_target_$*.lib' \
	    HANDOFF_ODB=$< HANDOFF_SPEF=$(handoff_chip)/teg_chip_$*.spef HANDOFF_SDC=constraints/teg_chip.func.sdc)

# PINOUT
$(handoff_chip)/pinout.csv: $(HANDOFF_CHIP_RESULTS)/6_final.odb $(handoff_scripts)/pinout.tcl
	$(call handoff_session,pinout.tcl,pinout,the pinout,HANDOFF_ODB=$<)

$(handoff_chip)/pinout.rst: $(handoff_chip)/pinout.csv $(handoff_scripts)/pinout_table.py
	python3 $(handoff_scripts)/pinout_table.py $< $@

# The committed pinout names the run that it comes from, for example
# HANDOFF_CHIP_RUN='record 010'.
HANDOFF_CHIP_RUN ?=
handoff_doc_source = the routed chip $(if $(HANDOFF_CHIP_RUN),of $(HANDOFF_CHIP_RUN) )in $(HANDOFF_CHIP_RESULTS)/6_final.odb
.PHONY: pinout-doc
pinout-doc: $(handoff_chip)/pinout.csv ## doc/pinout.rst from the hand-off's chip database
	python3 $(handoff_scripts)/pinout_table.py $< doc/pinout.rst --commit $$(git rev-parse --short HEAD) \
	    --source "$(handoff_doc_source) ($$(date -r $(HANDOFF_CHIP_RESULTS)/6_final.odb '+%F %H:%M'))"

# MANIFEST AND CHECK
# The manifest names the run that made the databases, for example HANDOFF_RUN='record 026',
# and is written again on every call, so that its run and commit are those of the call.
HANDOFF_RUN ?=
ifneq ($(filter handoff handoff-check-bad,$(MAKECMDGOALS)),)
ifeq ($(strip $(HANDOFF_RUN)),)
$(error HANDOFF_RUN is empty, so the manifest cannot name its run (for example HANDOFF_RUN='record 028'))
endif
endif
handoff_bank := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist
handoff_sram_slow := slow_1p08V_125C
handoff_sram_typ := typ_1p20V_25C
handoff_sram_fast := fast_1p32V_m55C
handoff_srams = $(foreach corner,$(handoff_corners),$(foreach sram,$(handoff_table) $(handoff_bank),$(corner)=$(sram)_$(handoff_sram_$(corner)).lib))

.PHONY: handoff-manifest-due
$(HANDOFF)/MANIFEST.txt: $(handoff_files) $(handoff_scripts)/manifest.py handoff-manifest-due
	@[ -n "$(strip $(HANDOFF_RUN))" ] || { echo "FAIL handoff: HANDOFF_RUN is empty, so the manifest cannot name its run"; exit 1; }
	python3 $(handoff_scripts)/manifest.py $(HANDOFF) --run '$(strip $(HANDOFF_RUN))' --target $(HANDOFF_TARGET_RESULTS) \
	    --views $(HANDOFF_TARGET_VIEWS) --chip $(HANDOFF_CHIP_RESULTS) --lane $(HANDOFF_LANE) --sram $(handoff_srams)

handoff_check = $${PYTHON_EXE:-python3} $(handoff_scripts)/check.py $(1) --interface doc/interface.rst --spec doc/spec.rst \
	--constraints constraints --document doc/pinout.rst

# DELIVERED CONSTRAINTS
# The chip's functional constraints are read alone with the delivered netlist and SPEF, as an
# integrator reads them, and the checkout's constraints are read with sign-off's netlist and
# parasitics as sign-off's session reads them, one corner at a time. The slacks on the DAC,
# ADC and SPI ports must agree.
HANDOFF_SIGNOFF ?= $(BUILD)/signoff/teg_chip
handoff_signoff_corner_slow := slow_1p08V_125C
handoff_signoff_corner_fast := fast_1p32V_m40C

# $(call handoff_sdc,FOLDER)
handoff_sdc = status=0; \
	for corner in slow fast; do \
	    libs="$(handoff_libs_slow)"; [ $$corner = fast ] && libs="$(handoff_libs_fast)"; \
	    full=$(handoff_signoff_corner_slow); [ $$corner = fast ] && full=$(handoff_signoff_corner_fast); \
	    SDC_LIBS="$$libs $(1)/teg_target/teg_target_$$corner.lib" SDC_NETLIST=$(1)/teg_chip/teg_chip.v \
	        SDC_FILE=$(1)/teg_chip/teg_chip.func.sdc SDC_SPEF=$(1)/teg_chip/teg_chip_$$corner.spef \
	        sta -no_init -no_splash -exit $(handoff_scripts)/sdc_timing.tcl >$(1)/sdc_$$corner.log 2>&1 || status=1; \
	    SDC_LIBS="$$libs $(1)/teg_target/teg_target_$$corner.lib" SDC_NETLIST=$(HANDOFF_SIGNOFF)/layout/final.v \
	        SDC_FILE=constraints/teg_chip.func.sdc SDC_SIGNOFF=/opt/signoff/sdc.tcl \
	        SDC_SPEF=$(HANDOFF_SIGNOFF)/parasitics/$$full.spef \
	        sta -no_init -no_splash -exit $(handoff_scripts)/sdc_timing.tcl >$(1)/sdc_signoff_$$corner.log 2>&1 || status=1; \
	done; \
	python3 $(handoff_scripts)/sdc_compare.py --corner slow $(1)/sdc_slow.log $(1)/sdc_signoff_slow.log \
	    --corner fast $(1)/sdc_fast.log $(1)/sdc_signoff_fast.log && [ $$status -eq 0 ]

.PHONY: handoff handoff-check handoff-check-bad
handoff: $(HANDOFF)/MANIFEST.txt ## GDS, LEF, Liberty, netlist, SPEF and SDC of both levels, pinout and lane skew, checked
	@$(call handoff_check,$(HANDOFF))
	@$(call handoff_sdc,$(HANDOFF)) | tee $(HANDOFF)/sdc_check.txt; exit $${PIPESTATUS[0]}

handoff-check: ## the hand-off check on build/handoff as it stands
	@$(call handoff_check,$(HANDOFF))
	@$(call handoff_sdc,$(HANDOFF))

# The bad copy shares the hand-off's files by hard link, so each changed file is
# removed from it before it is written again. It lacks the chip's fast SPEF, its
# partition's slow SPEF has lost one net, a partition pin is renamed, and the chip's
# functional constraints source the sign-off installation's file, as they did up to
# release 2.0, and put the pre-layout model back on the lane registers.
handoff_bad := $(HANDOFF)/bad
handoff-check-bad: $(HANDOFF)/MANIFEST.txt ## the hand-off checks on a copy with a corner's SPEF missing, one short of a net, a partition pin renamed and constraints that need the sign-off installation or carry the clock model
	@rm -rf $(handoff_bad); mkdir -p $(handoff_bad)
	@cp -al $(handoff_target) $(handoff_chip) $(HANDOFF)/MANIFEST.txt $(handoff_bad)/
	@rm $(handoff_bad)/teg_chip/teg_chip_fast.spef $(handoff_bad)/teg_target/teg_target_slow.spef \
	    $(handoff_bad)/teg_target/teg_target_fast.lib
	@awk '/^\*D_NET/ && !cut { skip = 1 } skip && /^\*END/ { skip = 0; cut = 1; next } !skip' \
	    $(handoff_target)/teg_target_slow.spef >$(handoff_bad)/teg_target/teg_target_slow.spef
	@sed 's/pin("flush")/pin("flush_n")/' $(handoff_target)/teg_target_fast.lib >$(handoff_bad)/teg_target/teg_target_fast.lib
	@rm $(handoff_bad)/teg_chip/teg_chip.func.sdc
	@{ echo 'source /opt/signoff/sdc.tcl'; cat $(handoff_chip)/teg_chip.func.sdc; \
	    echo 'set_clock_latency 2.6 [get_pins -of_objects [get_cells {u_rx.captured* u_tx.dac_i* u_tx.dac_q*}] -filter "name == CLK"]'; } \
	    >$(handoff_bad)/teg_chip/teg_chip.func.sdc
	@grep -v '^source' $(handoff_bad)/teg_chip/teg_chip.func.sdc >$(handoff_bad)/teg_chip_model.sdc
	@grep -q 'pin("flush_n")' $(handoff_bad)/teg_target/teg_target_fast.lib \
	    || { echo "FAIL handoff-check-bad: no flush pin to rename"; exit 1; }
	@if $(call handoff_check,$(handoff_bad)) >$(handoff_bad)/check.log 2>&1; then \
	    cat $(handoff_bad)/check.log; echo "FAIL handoff-check-bad: the check passed"; exit 1; \
	fi
	@for fault in 'teg_chip/teg_chip_fast.spef is missing' 'teg_target/teg_target_slow.spef differs from teg_target_typ.spef in its nets (1 missing' \
	    'teg_target/teg_target_fast.lib pins lack flush,' 'teg_target/teg_target_fast.lib pins add flush_n,' \
	    'teg_chip/teg_chip.func.sdc line 1 needs the sign-off installation'; do \
	    grep -qF "FAIL handoff-check: $$fault" $(handoff_bad)/check.log \
	        || { cat $(handoff_bad)/check.log; echo "FAIL handoff-check-bad: '$$fault' not found"; exit 1; }; \
	done
	@grep '^FAIL' $(handoff_bad)/check.log
	@cp $(handoff_chip)/teg_chip_fast.spef $(handoff_bad)/teg_chip/
	@rm $(handoff_bad)/teg_target/teg_target_fast.lib; cp $(handoff_target)/teg_target_fast.lib $(handoff_bad)/teg_target/
	@if ( $(call handoff_sdc,$(handoff_bad)) ) >$(handoff_bad)/sdc_check.log 2>&1; then \
	    cat $(handoff_bad)/sdc_check.log; echo "FAIL handoff-check-bad: the constraints check passed"; exit 1; \
	fi
	@grep -q 'the constraints source /opt/signoff/sdc.tcl' $(handoff_bad)/sdc_slow.log \
	    || { cat $(handoff_bad)/sdc_check.log; echo "FAIL handoff-check-bad: the sourced file was not refused"; exit 1; }
	@rm $(handoff_bad)/teg_chip/teg_chip.func.sdc; mv $(handoff_bad)/teg_chip_model.sdc $(handoff_bad)/teg_chip/teg_chip.func.sdc
	@if ( $(call handoff_sdc,$(handoff_bad)) ) >$(handoff_bad)/sdc_model.log 2>&1; then \
	    cat $(handoff_bad)/sdc_model.log; echo "FAIL handoff-check-bad: the constraints check passed on the clock model"; exit 1; \
	fi
	@grep '^FAIL handoff-sdc' $(handoff_bad)/sdc_model.log | head -4
	@echo "PASS handoff-check-bad: the missing and the short corner SPEF, the renamed pin, the sourced file and the clock model were caught"
