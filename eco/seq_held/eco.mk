# RELEASE 1.1: STATUS[20] SEQ_HELD
# The patch is applied to a copy of the sources, which is synthesised with the released
# settings into a folder of its own, because release 1.0's equivalence check reads the
# released synthesis. The edit itself is made on the released routed chip.
seq_held_dir := $(BUILD)/eco/seq_held
seq_held_src := $(seq_held_dir)/src
seq_held_patch := eco/seq_held/seq_held.patch
seq_held_synth_work := $(seq_held_dir)/teg_chip
seq_held_synth := $(seq_held_synth_work)/results/ihp-sg13g2/teg_chip/base/1_2_yosys.v
SEQ_HELD_VARIANT ?= seq_held
seq_held_results = $(teg_chip_work)/results/ihp-sg13g2/teg_chip/$(SEQ_HELD_VARIANT)
seq_held_logs = $(teg_chip_work)/logs/ihp-sg13g2/teg_chip/$(SEQ_HELD_VARIANT)
# The released routed chip is the output of the chip's ECO round.
seq_held_start = $(teg_chip_work)/results/ihp-sg13g2/teg_chip/eco/6_final.odb

# SOURCES
# The copy is rewritten only where the patched content differs, so make's dates follow
# content. Its design file names the patched RTL and bench, and the bench data of the
# released tree.
.PHONY: seq-held-sources seq-held-synth seq-held-edit seq-held
seq-held-sources: ## release 1.0's RTL and bench with the SEQ_HELD patch, under build/eco/seq_held/src
	rm -rf $(seq_held_dir)/new
	mkdir -p $(seq_held_dir)/new
	cp -r rtl tb $(seq_held_dir)/new/
	patch -s -p1 -d $(seq_held_dir)/new <$(seq_held_patch)
	python3 -c 'import json, sys; \
	    design = json.load(open("design.json")); prefix = sys.argv[1] + "/"; \
	    design["files"] = [prefix + name for name in design["files"]]; \
	    design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	    json.dump(design, open(sys.argv[2], "w"), indent=2)' $(seq_held_src) $(seq_held_dir)/new/design.json
	mkdir -p $(seq_held_src)
	rsync -rc --delete $(seq_held_dir)/new/ $(seq_held_src)/
	rm -rf $(seq_held_dir)/new

# SYNTHESIS
# The top's own files of the patched copy, as the chip's configuration picks them from
# design.json.
seq_held_chip_rtl = $(shell python3 -c 'import json; \
  chip = json.load(open("design.json"))["files"]; target = json.load(open("designs/teg_target.json"))["files"]; \
  print(" ".join("$(seq_held_src)/" + f for f in chip if f not in target or f in ("rtl/teg_pkg.sv", "rtl/teg_clock_gate.sv")))')
seq_held_synth_settings = TEG_CHIP_RTL='$(seq_held_chip_rtl)'

$(seq_held_synth_work)/stamps/synth.key: seq-held-sources FORCE
	@mkdir -p $(@D)
	@{ $(call config_part,flow/teg_chip/config.mk,synth); \
	   cat $(seq_held_chip_rtl) $(teg_chip_view_files) constraints/teg_chip.func.sdc; } | sha256sum | cut -d' ' -f1 >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "seq_held synth: inputs changed"; fi

$(seq_held_synth_work)/stamps/synth.done: $(seq_held_synth_work)/stamps/synth.key
	$(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/teg_chip/config.mk \
	    TEG_ROOT=$(ROOT) WORK_HOME=$(ROOT)/$(seq_held_synth_work) NUM_CORES=$(NUM_CORES) $(seq_held_synth_settings) \
	    $(orfs_synth)
	cp $< $@

seq-held-synth: $(seq_held_synth_work)/stamps/synth.done ## the patched RTL synthesised with release 1.0's settings
	grep -v 'sg13g2_IOPad\|sg13g2_Filler\|sg13g2_Corner' $(seq_held_synth_work)/reports/ihp-sg13g2/teg_chip/base/synth_stat.txt \
	    >$(seq_held_synth_work)/synth_stat_core.txt
	tclsh flow/common/cell_count.tcl $(seq_held_synth_work)/synth_stat_core.txt | tee $(seq_held_synth_work)/cells.txt

# EDIT
# The STATUS term is added by hand in front of the read data register of bit 20, on the
# released routed chip, then placed, routed, finished and timed as the chip's ECO variant.
seq_held_settings = FLOW_VARIANT=$(SEQ_HELD_VARIANT) ECO_ODB=$(abspath $(seq_held_start)) \
	ECO_FUNC_SDC=$(abspath $(CHIP_ECO_FUNC_SDC))
seq_held_chip_eco = $(MAKE) --no-print-directory CHIP_ECO_VARIANT=$(SEQ_HELD_VARIANT) \
	CHIP_ECO_SYNTH=$(shell realpath -m --relative-to=$(seq_held_results) $(seq_held_synth)) CHIP_ECO_START=$(seq_held_start)

seq-held-edit: ## the STATUS term added to the released routed chip, placed and routed
	mkdir -p $(seq_held_results)
	$(call orfs,teg_chip,$(seq_held_settings) run RUN_SCRIPT=$(ROOT)/eco/seq_held/edit.tcl RUN_LOG_NAME_STEM=6_0_seq_held)
	grep -E '^ECO' $(seq_held_logs)/6_0_seq_held.log
	grep -E 'DRT-0199' $(seq_held_logs)/6_0_seq_held.log | tail -1

seq-held: seq-held-synth ## release 1.1: the SEQ_HELD edit on the released chip, its GDS, timing and kept nets
	mkdir -p $(seq_held_results)
	rm -f $(seq_held_results)/steps.txt
	for step in seq-held-edit chip-eco-gds chip-eco-timing chip-eco-kept; do \
	    /usr/bin/time -f "$$step %e s" -a -o $(seq_held_results)/steps.txt \
	        $(seq_held_chip_eco) $$step || exit 1; \
	done
	ln -sf results/ihp-sg13g2/teg_chip/$(SEQ_HELD_VARIANT)/6_final.odb $(teg_chip_work)/teg_chip.$(SEQ_HELD_VARIANT).odb
	cat $(seq_held_results)/steps.txt
