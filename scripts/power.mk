# PROJECT POWER CHECKS
POWER_BUILD := $(BUILD)/power$(variant_suffix)
POWER_THREADS ?= 4
power_lef := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

# DC CURRENT DENSITY
# Each level's sign-off run leaves the solver's current in every grid segment and via
# in ir/NET.current.csv, and the database it solved in layout/final.odb. A chip variant
# other than eco has a sign-off run of its own, teg_chip_VARIANT.
CURRENT_TARGET_RUN ?= $(BUILD)/signoff/teg_target
CURRENT_CHIP_RUN ?= $(BUILD)/signoff/teg_chip$(variant_suffix)
current_build := $(POWER_BUILD)/current

# $(call current_run,RUN FOLDER,LEVEL,OUTPUT FOLDER)
current_run = \
	run='$(1)'; out='$(3)'; \
	[ -d $$run/ir ] || { echo "FAIL check-current-density: $(2) has no ir folder in $$run"; exit 1; }; \
	[ -f $$run/layout/final.odb ] || { echo "FAIL check-current-density: $(2) has no layout/final.odb in $$run"; exit 1; }; \
	nets=''; \
	for log in $$run/ir/*.log; do \
	    net=$$(basename $$log .log); \
	    [ -f $$run/ir/$$net.current.csv ] || { echo "FAIL check-current-density: $(2) $$net was solved without a current file"; exit 1; }; \
	    nets="$$nets $$net"; \
	done; \
	[ -n "$$nets" ] || { echo "FAIL check-current-density: $(2) has no solved net in $$run/ir"; exit 1; }; \
	mkdir -p $$out; \
	echo "$(2): $$run ($$(date -r $$run/layout/final.odb '+%F %T')), nets$$nets"; \
	SHAPES_ODB=$$run/layout/final.odb SHAPES_NETS="$$nets" SHAPES_OUT=$$out/shapes.txt \
	    openroad -no_init -no_splash -threads $(POWER_THREADS) -exit scripts/power/grid_shapes.tcl >$$out/shapes.log 2>&1 \
	    || { grep '^FAIL' $$out/shapes.log || tail -5 $$out/shapes.log; echo "FAIL check-current-density: $(2) shapes not read"; exit 1; }; \
	python3 scripts/power/current_density.py --lef $(power_lef) --shapes $$out/shapes.txt --level $(2) \
	    --report $$out/rows.csv $$(for net in $$nets; do echo $$net=$$run/ir/$$net.current.csv; done)

.PHONY: check-current-density check-current-density-bad
check-current-density: ## DC current of every grid segment and via against the technology LEF at both levels
	@status=0; \
	( $(call current_run,$(CURRENT_TARGET_RUN),teg_target,$(current_build)/teg_target) ) || status=1; \
	( $(call current_run,$(CURRENT_CHIP_RUN),teg_chip,$(current_build)/teg_chip) ) || status=1; \
	exit $$status

# A copy of the partition's run whose largest Metal5 current is scaled 400 times must
# fail, and must name that segment.
current_bad := $(POWER_BUILD)/current_bad
check-current-density-bad: ## the current check fails on a partition run with one segment over its limit
	@run='$(CURRENT_TARGET_RUN)'; [ -d $$run/ir ] || { echo "FAIL check-current-density-bad: no ir folder in $$run"; exit 1; }; \
	rm -rf $(current_bad); mkdir -p $(current_bad)/run/ir $(current_bad)/run/layout; \
	ln -s $(abspath $(CURRENT_TARGET_RUN))/layout/final.odb $(current_bad)/run/layout/final.odb; \
	for file in $$run/ir/*.log $$run/ir/*.current.csv; do ln -s $$(readlink -f $$file) $(current_bad)/run/ir/; done; \
	rm $(current_bad)/run/ir/VDD.current.csv; \
	python3 tests/cases/scale_current.py $$run/ir/VDD.current.csv $(current_bad)/run/ir/VDD.current.csv >$(current_bad)/segment.txt
	@if ( $(call current_run,$(current_bad)/run,teg_target,$(current_bad)/check) ) >$(current_bad)/check.log 2>&1; then \
	    cat $(current_bad)/check.log; echo "FAIL check-current-density-bad: the check passed"; exit 1; \
	elif ! grep -qF "FAIL check-current-density: teg_target VDD wire $$(cat $(current_bad)/segment.txt):" $(current_bad)/check.log; then \
	    cat $(current_bad)/check.log; echo "FAIL check-current-density-bad: the check failed, but not on $$(cat $(current_bad)/segment.txt)"; exit 1; \
	fi
	@grep '^FAIL' $(current_bad)/check.log
	@echo "PASS check-current-density-bad: the scaled VDD segment $$(cat $(current_bad)/segment.txt) was caught"

# UTILIZATION AT THE FINAL LAYOUT
# The floorplan check measures the placed levels. This one counts the routed chip with
# each partition's cells from its own final database, after trees, repair and the ECO.
UTIL_CHIP_ODB ?= $(chip_variant_results)/6_final.odb
UTIL_TARGET_ODB ?= $(BUILD)/teg_target/results/ihp-sg13g2/teg_target/eco/6_final.odb
utilization_build := $(POWER_BUILD)/utilization
utilization_run = UTIL_CHIP_ODB=$(1) UTIL_TARGET_ODB=$(UTIL_TARGET_ODB) \
	openroad -no_init -no_splash -threads $(POWER_THREADS) -exit scripts/power/utilization.tcl

.PHONY: check-utilization check-utilization-bad
check-utilization: ## standard-cell and macro area of every level over the core less the keep-out, on the routed chip
	$(call variant_needs,check-utilization,$(UTIL_CHIP_ODB))
	@$(call utilization_run,$(UTIL_CHIP_ODB))

# The generated bad cases change the chip's cell area. With 0.5 mm2 of flip-flops stacked
# on it the check must fail. Two more copies are cut or grown from the check's own figures
# to 0.05 points above the window's top, which must fail, and 0.05 points below it, which
# must pass, so the window is neither wider nor narrower than 52 to 54%.
utilization_bad = UTIL_CHIP_ODB=$(UTIL_CHIP_ODB) UTIL_BAD_ODB=$(utilization_build)/$(1).odb UTIL_BAD_AREA=$(2) \
	openroad -no_init -no_splash -threads $(POWER_THREADS) -exit tests/cases/make_utilization_bad.tcl \
	>$(utilization_build)/make_$(1).log 2>&1 || { tail $(utilization_build)/make_$(1).log; exit 1; }; \
	cat $(utilization_build)/make_$(1).log | grep -E 'added|removed'

check-utilization-bad: ## the utilization check fails on a routed chip with extra cells and just above its window
	@[ -f $(UTIL_CHIP_ODB) ] || { echo "FAIL check-utilization-bad: no $(UTIL_CHIP_ODB)"; exit 1; }
	@mkdir -p $(utilization_build)
	@$(call utilization_bad,teg_chip_bad,500000)
	@if ( $(call utilization_run,$(utilization_build)/teg_chip_bad.odb) ) >$(utilization_build)/bad.log 2>&1; then \
	    cat $(utilization_build)/bad.log; echo "FAIL check-utilization-bad: the check passed"; exit 1; \
	elif ! grep -q '^FAIL check-utilization: .* against 53% (52 to 54%)' $(utilization_build)/bad.log; then \
	    cat $(utilization_build)/bad.log; echo "FAIL check-utilization-bad: the check failed before measuring"; exit 1; \
	fi
	@grep '^FAIL' $(utilization_build)/bad.log
	@( $(call utilization_run,$(UTIL_CHIP_ODB)) ) >$(utilization_build)/chip.log 2>&1; \
	figures=$$(sed -n 's/^[A-Z]* check-utilization: \([0-9.]*\) mm2 over \([0-9.]*\) mm2.*/\1 \2/p' $(utilization_build)/chip.log); \
	[ -n "$$figures" ] || { cat $(utilization_build)/chip.log; echo "FAIL check-utilization-bad: no figure for the chip"; exit 1; }; \
	above=$$(echo $$figures | awk '{ printf "%.0f", (0.5405 * $$2 - $$1) * 1e6 }'); \
	below=$$(echo $$figures | awk '{ printf "%.0f", (0.5395 * $$2 - $$1) * 1e6 }'); \
	$(call utilization_bad,teg_chip_above,$$above); \
	$(call utilization_bad,teg_chip_below,$$below); \
	if ( $(call utilization_run,$(utilization_build)/teg_chip_above.odb) ) >$(utilization_build)/above.log 2>&1; then \
	    cat $(utilization_build)/above.log; echo "FAIL check-utilization-bad: the check passed 0.05 points above the window"; exit 1; \
	elif ! grep -q '^FAIL check-utilization: .* 54\.0[0-9]% against' $(utilization_build)/above.log; then \
	    cat $(utilization_build)/above.log; echo "FAIL check-utilization-bad: the copy above the window did not read 54.0x%"; exit 1; \
	fi; \
	grep '^FAIL' $(utilization_build)/above.log; \
	if ! ( $(call utilization_run,$(utilization_build)/teg_chip_below.odb) ) >$(utilization_build)/below.log 2>&1; then \
	    cat $(utilization_build)/below.log; echo "FAIL check-utilization-bad: the check failed 0.05 points inside the window"; exit 1; \
	fi; \
	grep '^PASS' $(utilization_build)/below.log
	@echo "PASS check-utilization-bad: the extra cells and the chip just above the window were caught"
