FLOW_HOME ?= /opt/orfs/flow
ROOT := $(CURDIR)

# ORFS
# The allocator runs with its default settings, since a tuned threshold reordered the
# chip's mirroring pass (see flow/teg_chip/mirror.tcl). $(call orfs,LEVEL,TARGETS)
orfs = env -u GLIBC_TUNABLES $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk TEG_ROOT=$(ROOT) \
	WORK_HOME=$(ROOT)/$($(1)_work) NUM_CORES=$(NUM_CORES) $($(1)_settings) $(2)

orfs_results = $($(1)_work)/results/ihp-sg13g2/$(1)/base
orfs_logs = $($(1)_work)/logs/ihp-sg13g2/$(1)/base
orfs_reports = $($(1)_work)/reports/ihp-sg13g2/$(1)/base

# STAGES
section_synth = SYNTHESIS
section_floorplan = FLOORPLAN
section_place = PLACEMENT
section_cts = CLOCK TREE
section_grt = GLOBAL ROUTING
section_route = ROUTING
section_final = FINISHING
section_gds = FINISHING
stage_sections = SYNTHESIS|FLOORPLAN|PLACEMENT|CLOCK TREE|GLOBAL ROUTING|ROUTING|FINISHING

orfs_synth = do-yosys-canonicalize do-yosys do-1_synth
orfs_floorplan = do-floorplan
orfs_place = do-place
orfs_cts = do-cts
orfs_grt = do-5_1_grt
orfs_route = do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
orfs_final = do-finish
orfs_gds = do-gds
# LEVEL_orfs_STAGE, where a level sets it, replaces the stage's list of steps.

# The settings of config.mk that a stage reads, without comments or blank lines.
# $(call config_part,CONFIG,STAGE)
config_part = awk -v want='$(section_$(2))' \
	'/^\# ($(stage_sections))$$/ { part = substr($$0, 3) } \
	 (part == "" || part == want) && !/^\#/ && NF' $(1)

# A stage runs again only when the content of its inputs changes. Its key hashes its input
# files, the settings in its own section of config.mk and above the first section, and the
# key of the stage before. The key file is rewritten only when that hash moves, so make's dates
# follow content. $(call orfs_stage,LEVEL,STAGE,STAGE BEFORE)
define orfs_stage
$$($(1)_work)/stamps/$(2).key: $(if $(3),$$($(1)_work)/stamps/$(3).done) FORCE
	@mkdir -p $$(@D)
	@{ $$(call config_part,flow/$(1)/config.mk,$(2)); \
	   cat $$($(1)_$(2)_inputs) /dev/null; \
	   echo '$$($(1)_settings)'; \
	   $(if $(3),cat $$($(1)_work)/stamps/$(3).done;) } | sha256sum | cut -d' ' -f1 >$$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1) $(2): inputs changed"; fi

$$($(1)_work)/stamps/$(2).done: $$($(1)_work)/stamps/$(2).key
	$$(call orfs,$(1),$$(or $$($(1)_orfs_$(2)),$$(orfs_$(2))))
	cp $$< $$@
endef

.PHONY: FORCE
FORCE:
