COMMIT_WAIT_BUILD := build/commit_wait
COMMIT_WAIT_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
COMMIT_WAIT_SEED ?= 1
commit_wait_rtl = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/teg_target.json'))['files']))") \
	rtl/teg_table.sv rtl/teg_sequencer.sv
commit_wait_models := $(addprefix $(COMMIT_WAIT_KIT)/sg13g2_sram/verilog/,RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	    RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	    RM_IHPSG13_1P_core_behavioral_bm_bist.v) \
	$(addprefix $(COMMIT_WAIT_KIT)/sg13g2_stdcell/verilog/,sg13g2_stdcell.v sg13g2_udp.v)
commit_wait_bench := tests/commit_wait/teg_commit_wait_tb.sv
commit_wait_bad_edits := commit_sign_in_sequencer commit_sign_in_partition

.PHONY: check-commit-wait check-commit-wait-bad

# BENCH BUILD AND RUN
# $(call commit_wait_build,FOLDER,RTL FILES)
commit_wait_build = rm -rf $(1)/obj; mkdir -p $(1); \
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	    -DFUNCTIONAL --x-initial unique --x-assign unique --top-module teg_commit_wait_tb \
	    --Mdir $(1)/obj -o bench -j 4 $(2) $(commit_wait_models) $(commit_wait_bench) >$(1)/build.log 2>&1 \
	    || { grep -E '%Error' $(1)/build.log; echo "FAIL $@: the bench does not build in $(1)"; exit 1; }

# $(call commit_wait_run,FOLDER)
commit_wait_run = timeout 120 $(1)/obj/bench +seed=$(COMMIT_WAIT_SEED) +verilator+rand+reset+2 \
	    +verilator+seed+$(COMMIT_WAIT_SEED) >$(1)/run.log 2>&1; \
	status=$$?; \
	grep -E '^ERROR ' $(1)/run.log | head -10; \
	grep -E '^(SEED|RUN|SAMPLES|ERRORS|CHECKS)' $(1)/run.log; \
	test $$status -eq 0 && grep -q '^PASS commit_wait' $(1)/run.log

check-commit-wait: ## COMMIT waits up to 2^32 - 1 samples in the sequencer and in one partition
	@$(call commit_wait_build,$(COMMIT_WAIT_BUILD)/rtl,$(commit_wait_rtl))
	@if $(call commit_wait_run,$(COMMIT_WAIT_BUILD)/rtl); then \
	    echo "PASS check-commit-wait"; \
	else \
	    echo "FAIL check-commit-wait"; exit 1; \
	fi

# BAD COPIES
# Each copy puts back the sign compare that read a commit 2^31 or more ahead as passed,
# in the sequencer or in the partition. The bench must fail on it with a wrong landing or
# an entry that runs before its sample.
check-commit-wait-bad: ## the COMMIT wait bench fails on RTL copies with the sign compare
	@for edit in $(commit_wait_bad_edits); do \
	    folder=$(COMMIT_WAIT_BUILD)/bad_$$edit; \
	    rm -rf $$folder; \
	    mkdir -p $$folder/rtl; \
	    cp $(commit_wait_rtl) $$folder/rtl/; \
	    patch --fuzz=0 --forward --no-backup-if-mismatch -s -d $$folder -p1 <tests/cases/$$edit.patch \
	        || { echo "FAIL check-commit-wait-bad: $$edit.patch does not apply to the RTL"; exit 1; }; \
	    $(call commit_wait_build,$$folder,$(addprefix $$folder/,$(commit_wait_rtl))); \
	    if $(call commit_wait_run,$$folder); then \
	        echo "FAIL check-commit-wait-bad: the bench passed with $$edit"; exit 1; \
	    elif ! grep -qE '^ERRORS landing ([1-9]|0 early [1-9])' $$folder/run.log; then \
	        echo "FAIL check-commit-wait-bad: the bench failed with $$edit, but on no landing or early entry"; exit 1; \
	    fi; \
	    echo "caught $$edit"; \
	done; \
	echo "PASS check-commit-wait-bad"
