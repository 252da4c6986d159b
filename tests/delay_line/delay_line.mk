DELAY_LINE_BUILD := build/delay_line
DELAY_LINE_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
DELAY_LINE_SEED ?= 1
delay_line_rtl = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/teg_target.json'))['files']))")
delay_line_models := $(addprefix $(DELAY_LINE_KIT)/sg13g2_sram/verilog/,RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	    RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v) \
	$(addprefix $(DELAY_LINE_KIT)/sg13g2_stdcell/verilog/,sg13g2_stdcell.v sg13g2_udp.v)
delay_line_bench := tests/delay_line/teg_delay_line_tb.sv
delay_line_bad_edits := capture_from_carry borrow_on_sign_clear bank_written_every_sample

.PHONY: check-delay-line check-delay-line-bad

# BENCH BUILD AND RUN
# Uninitialised state, the bank contents included, starts random, so a tap that escapes
# the fill mask reads a word that differs from zero.

# $(call delay_line_build,FOLDER,RTL FILES)
delay_line_build = rm -rf $(1)/obj; mkdir -p $(1); \
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	    -DFUNCTIONAL --x-initial unique --x-assign unique --top-module teg_delay_line_tb \
	    --Mdir $(1)/obj -o bench -j 4 $(2) $(delay_line_models) $(delay_line_bench) >$(1)/build.log 2>&1 \
	    || { grep -E '%Error' $(1)/build.log; echo "FAIL $@: the bench does not build in $(1)"; exit 1; }

# $(call delay_line_run,FOLDER)
delay_line_run = timeout 150 $(1)/obj/bench +seed=$(DELAY_LINE_SEED) +verilator+rand+reset+2 \
	    +verilator+seed+$(DELAY_LINE_SEED) >$(1)/run.log 2>&1; \
	status=$$?; \
	grep -E '^(SEED|SAMPLES|READS|ERROR|NOT|TOO)' $(1)/run.log; \
	test $$status -eq 0 && grep -q '^PASS delay_line' $(1)/run.log

check-delay-line: ## delay line windows and bank reads of teg_target against the sample stream
	@$(call delay_line_build,$(DELAY_LINE_BUILD)/rtl,$(delay_line_rtl))
	@if $(call delay_line_run,$(DELAY_LINE_BUILD)/rtl); then \
	    echo "PASS check-delay-line"; \
	else \
	    echo "FAIL check-delay-line"; exit 1; \
	fi

# BAD COPIES
# Each copy of the RTL carries one edit that the bench must catch with wrong windows.
# patch runs without fuzz, so an edit whose lines have moved or changed stops the target.
check-delay-line-bad: ## the delay line bench fails on RTL copies with a wrong capture or borrow read
	@for edit in $(delay_line_bad_edits); do \
	    folder=$(DELAY_LINE_BUILD)/bad_$$edit; \
	    rm -rf $$folder; \
	    mkdir -p $$folder/rtl; \
	    cp $(delay_line_rtl) $$folder/rtl/; \
	    patch --fuzz=0 --forward --no-backup-if-mismatch -s -d $$folder -p1 <tests/cases/$$edit.patch \
	        || { echo "FAIL check-delay-line-bad: $$edit.patch does not apply to the RTL"; exit 1; }; \
	    $(call delay_line_build,$$folder,$(addprefix $$folder/,$(delay_line_rtl))); \
	    if $(call delay_line_run,$$folder); then \
	        echo "FAIL check-delay-line-bad: the bench passed with $$edit"; exit 1; \
	    elif ! grep -qE '^ERRORS window [1-9]' $$folder/run.log; then \
	        echo "FAIL check-delay-line-bad: the bench failed with $$edit, but on no window"; exit 1; \
	    fi; \
	    echo "caught $$edit"; \
	done; \
	echo "PASS check-delay-line-bad"
