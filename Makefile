# JBIG2 symbol classifier build

NUM_LANES ?= 16
PYTHON ?= python3
SIGNOFF ?= signoff
LEVELS := cls_core jbig2_cls

.PHONY: all cases model-test lint bench mutants early ci signoff record record-cls_core record-jbig2_cls frozen-broken check-floorplan check-clamps check-final handoff clean current-density current-density-broken signoff-levels gate-level \
	signoff-checks signoff-level-cls_core signoff-level-jbig2_cls

all: ci

# Generate test cases from the reference model
cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) model/test_model.py

# Lint the RTL
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
		-Irtl --top-module jbig2_cls rtl/*.v \
		$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
		$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
		$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
		$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
		$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
		$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
		-DFUNCTIONAL --timing -Wno-fatal -Wno-TIMESCALEMOD

# Run the testbench under sign-off, with coverage since RTL freeze
bench:
	$(SIGNOFF) run signoff/jbig2_cls.toml --only lock,design,bench,coverage -j 4 --out build/signoff/bench

mutants:
	$(SIGNOFF) run signoff/jbig2_cls.toml --only mutants -j 8 --out build/signoff/mutants

# Check constraints of each level on its placed design
early: build/cls_core/4_place.def build/jbig2_cls/4_place.def
	$(SIGNOFF) run signoff/cls_core.toml --early build/cls_core/4_place.def -j 4 --out build/signoff/cls_core.early
	$(SIGNOFF) run signoff/jbig2_cls.toml --early build/jbig2_cls/4_place.def -j 4 --out build/signoff/jbig2_cls.early

# Hold the placed core to the floorplan and scan targets
check-floorplan: layout-cls_core layout-jbig2_cls

# Hold the routed levels to zero router DRC and antenna violations and to positive slack, or to the pending list
check-final: timing-cls_core timing-jbig2_cls
	$(PYTHON) scripts/check_final.py --level cls_core --reports build/cls_core/reports
	$(PYTHON) scripts/check_final.py --level jbig2_cls --reports build/jbig2_cls/reports

# Check that every core port passes a clamp, in the synthesized and in the final netlist of the top
CLAMP_NETLISTS ?= build/jbig2_cls/synth.v build/jbig2_cls/final.v
check-clamps: $(CLAMP_NETLISTS)
	@for netlist in $(CLAMP_NETLISTS); do $(PYTHON) scripts/check_clamps.py --netlist $$netlist || exit 1; done

# Tie the enable of the first NOR clamp low in a copy of the first netlist, which the check must fail on
CLAMPS_BROKEN := build/clamps_broken
check-clamps-broken: $(firstword $(CLAMP_NETLISTS))
	@rm -rf $(CLAMPS_BROKEN) && mkdir -p $(CLAMPS_BROKEN)
	@awk -v low="1'b0" '!found && /sg13g2_nor2b_[0-9]+ +\\u_clamp_/ { found = $$2; gsub(/\\/, "", found) } \
		found && !tied && /\.A\(/ { sub(/\.A\([^)]*\)/, ".A(" low ")"); tied = 1 } { print } \
		END { print found > "/dev/stderr" }' $< > $(CLAMPS_BROKEN)/netlist.v 2> $(CLAMPS_BROKEN)/clamp.txt
	@echo "clamp check with the enable of $$(cat $(CLAMPS_BROKEN)/clamp.txt) tied low"
	@if $(PYTHON) scripts/check_clamps.py --netlist $(CLAMPS_BROKEN)/netlist.v > $(CLAMPS_BROKEN)/check.log 2>&1; then \
		echo "the clamp check passed a clamp without its enable"; exit 1; fi
	@grep '^FAIL: ' $(CLAMPS_BROKEN)/check.log | grep -F " $$(cat $(CLAMPS_BROKEN)/clamp.txt) " && \
		grep -E '^FAIL: 1 of [0-9]+ core port bits' $(CLAMPS_BROKEN)/check.log || \
		{ cat $(CLAMPS_BROKEN)/check.log; echo "it failed for another cause"; exit 1; }
	@echo "the clamp check failed on that clamp, as it must"

# Compare each level's final GDS with the base's, layer by layer, where only metal and via layers may differ
# The base is the layout that a metal-only revision starts from, which the main flow no longer builds.
GDS_BASE_ROOT ?= build/base
GDS_FINAL_ROOT ?= build
GDS_COMPARE_DIR ?= build/gds_compare

gds-compare: gds-compare-cls_core gds-compare-jbig2_cls

gds-compare-cls_core gds-compare-jbig2_cls: gds-compare-%: $(GDS_BASE_ROOT)/%/final.gds $(GDS_FINAL_ROOT)/%/final.gds
	$(PYTHON_EXE) scripts/gds_compare.py --top $* --base $(GDS_BASE_ROOT)/$*/final.gds \
		--final $(GDS_FINAL_ROOT)/$*/final.gds --report $(GDS_COMPARE_DIR)/$*.rpt

# Move the first logic cell of the base core by one site in a copy of its DEF and stream that as the
# flow does, which the comparison must fail on base layers
GDS_BROKEN = $(GDS_COMPARE_DIR)/broken
gds-compare-broken: $(GDS_BASE_ROOT)/cls_core/final.def $(GDS_BASE_ROOT)/cls_core/final.gds
	@rm -rf $(GDS_BROKEN) && mkdir -p $(GDS_BROKEN)/cls_core/logs
	@awk '/^UNITS DISTANCE MICRONS/ { site = 0.48 * $$4 } /^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
		inside && !moved && $$3 ~ /^sg13g2_/ && $$3 !~ /^sg13g2_(fill|decap|antenna)/ && / PLACED \(/ { \
			for (field = 1; field <= NF; field++) if ($$field == "PLACED") { $$(field + 2) += site; moved = $$2 } } \
		{ print } END { print moved > "/dev/stderr" }' $< > $(GDS_BROKEN)/cls_core/final.def 2> $(GDS_BROKEN)/moved.txt
	@echo "streaming the base core with $$(cat $(GDS_BROKEN)/moved.txt) moved by one site"
	@$(call merge_gds,$(GDS_BROKEN),cls_core) || { tail -5 $(GDS_BROKEN)/cls_core/logs/merge_gds.log; exit 1; }
	@echo "comparing it with the base"
	@if $(PYTHON_EXE) scripts/gds_compare.py --top cls_core --base $(GDS_BASE_ROOT)/cls_core/final.gds \
		--final $(GDS_BROKEN)/cls_core/final.gds --report $(GDS_BROKEN)/cls_core.rpt > $(GDS_BROKEN)/compare.log 2>&1; then \
		echo "the comparison passed a moved cell"; exit 1; fi
	@grep -E '^Result: FAIL, base layers differ: .*(Activ|GatPoly)' $(GDS_BROKEN)/cls_core.rpt || \
		{ tail -20 $(GDS_BROKEN)/compare.log; echo "it failed for another cause"; exit 1; }
	@echo "the comparison failed on base layers, as it must"

# Check that the spares of each level's metal change list are on the supply of the logic that they
# join, and those of the top in the always-on column
SPARES_ROOT ?= build
SPARES_DIR ?= build/spares
SPARE_SUPPLY_cls_core := VDD_CLS
SPARE_SUPPLY_jbig2_cls := VDD
SPARE_LEFS_cls_core = $(wildcard $(SRAM_DIR)/lef/RM_IHPSG13_*.lef)
SPARE_LEFS_jbig2_cls = $(SPARES_ROOT)/cls_core/cls_core.lef
check_spares = $(PYTHON) scripts/check_spares.py --level $(1) --def $(SPARES_ROOT)/$(1)/final.def --changes $(2) \
	--settings layout/$(1)/settings.tcl --supply $(SPARE_SUPPLY_$(1)) $(if $(filter jbig2_cls,$(1)),--column) \
	--lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach lef,$(SPARE_LEFS_$(1)),--lef $(lef)) --report $(3)

check-spares: check-spares-cls_core check-spares-jbig2_cls

check-spares-cls_core check-spares-jbig2_cls: check-spares-%: $(SPARES_ROOT)/%/final.def
	@$(call check_spares,$*,$(or $(REVISION_CHANGES_$*),layout/$*/eco-2.changes),$(SPARES_DIR)/$*.rpt)

# Put a spare of the top's register group on a core input, past the clamps, and then name a spare
# that does not exist in a copy of that list: the check must fail on each for that cause alone
check-spares-broken: $(SPARES_ROOT)/jbig2_cls/final.def
	@mkdir -p $(SPARES_DIR)
	@echo "spare check with a register spare on a core input"
	@if $(call check_spares,jbig2_cls,tests/eco/spare_wrong_supply.changes,$(SPARES_DIR)/wrong_supply.rpt) \
		> $(SPARES_DIR)/wrong_supply.log 2>&1; then echo "the check passed a spare on the wrong supply"; exit 1; fi
	@grep -E '^FAIL: spare_regs_0_nor2_1_0: joins u_core \(cls_core\) on VDD_CLS' $(SPARES_DIR)/wrong_supply.log && \
		test $$(grep -c '^FAIL: ' $(SPARES_DIR)/wrong_supply.log) -eq 1 || \
		{ cat $(SPARES_DIR)/wrong_supply.log; echo "it failed for another cause"; exit 1; }
	@sed 's/spare_regs_0_/spare_regs_7_/g' tests/eco/spare_wrong_supply.changes > $(SPARES_DIR)/missing_spare.changes
	@echo "spare check with a spare that does not exist"
	@if $(call check_spares,jbig2_cls,$(SPARES_DIR)/missing_spare.changes,$(SPARES_DIR)/missing_spare.rpt) \
		> $(SPARES_DIR)/missing_spare.log 2>&1; then echo "the check passed a spare that does not exist"; exit 1; fi
	@grep -E '^FAIL: spare_regs_7_nor2_1_0: no such spare in the DEF' $(SPARES_DIR)/missing_spare.log || \
		{ cat $(SPARES_DIR)/missing_spare.log; echo "it failed for another cause"; exit 1; }
	@echo "the spare check failed on both lists, as it must"

.PHONY: check-clamps-broken gds-compare gds-compare-cls_core gds-compare-jbig2_cls gds-compare-broken \
	check-spares check-spares-cls_core check-spares-jbig2_cls check-spares-broken

# Test command of the project
# The equivalence check runs in a second make, which then finds the final netlists
ci:
	$(MAKE) lint bench sim sim-probe-broken sim-test_mode-broken sim-clock-broken mutants \
		check-floorplan check-final check-clamps scan-shift
	$(MAKE) equiv early upf-readback upf-readback-broken

# Own checks of the signed-off design, and the broken inputs that each of them must fail on
# gds-compare and check-spares, with their broken variants, are left out: they hold a final layout
# to the base that a metal-only revision changed, and to the spares of its change list, and the
# layout is now built anew from the netlist.
OWN_CHECKS := sim check-final check-clamps scan-shift equiv flat-timing upf-readback current-density \
	handoff handoff-check handoff-timing
BROKEN_CHECKS := sim-probe-broken sim-test_mode-broken sim-clock-broken scan-shift-broken upf-readback-broken \
	current-density-broken handoff-sdc-broken handoff-check-broken handoff-timing-broken frozen-broken \
	check-clamps-broken eco-expect-broken
GATE_LEVEL := power-cycle reset-x power-cycle-broken reset-x-broken

# Whole sign-off of every level from a clean checkout, then the project's own checks
# The core's run goes alone: at its end, with DRC, LVS and mutants, it took about 37 GB with its
# tools, and the gate-level power cycle takes about 17 GB more. The gate-level simulations of the
# final netlists then run beside the top's run, the own checks and the broken variants; once those
# end, the second job slot lets the shorter simulations run beside the power cycle.
# Sign-off's equivalence, size and gate-level checks read the netlists of the current RTL as well
signoff: build/cls_core/synth.v build/jbig2_cls/synth.v final-cls_core abstract-cls_core final-jbig2_cls abstract-jbig2_cls
	$(MAKE) signoff-level-cls_core
	$(MAKE) -j 2 gate-level signoff-checks

signoff-checks:
	$(MAKE) signoff-level-jbig2_cls
	$(MAKE) $(OWN_CHECKS) FLAT_SPEF=signoff
	$(MAKE) $(BROKEN_CHECKS)

# Whole sign-off of each level at the release bars, its figures compared with runs/signoff.csv
signoff-levels:
	$(MAKE) signoff-level-cls_core
	$(MAKE) signoff-level-jbig2_cls

signoff-level-cls_core signoff-level-jbig2_cls: signoff-level-%:
	$(SIGNOFF) run signoff/$*.toml -j 8 --release

# Write both levels' sign-off figures to runs/signoff.csv, after a change that moves them
# The file is committed on its own, naming the run that wrote it. RECORD_CHECKS limits the runs
# to the checks that give the recorded figures, which then renew only those. The core goes first.
# The top counts the core's power only from a whole run of the core that passed in the core's usual
# folder, on the same GDS and RTL: a whole run goes there, and a limited one into a folder of its
# own (LEVEL.record), so that it keeps the whole runs and reports of a make signoff before it.
RECORD_CHECKS ?=
record: build/cls_core/synth.v build/jbig2_cls/synth.v final-cls_core abstract-cls_core final-jbig2_cls abstract-jbig2_cls
	$(MAKE) record-cls_core
	$(MAKE) record-jbig2_cls

record-cls_core record-jbig2_cls: record-%:
	$(SIGNOFF) run signoff/$*.toml -j 8 --record \
		$(if $(RECORD_CHECKS),--only $(RECORD_CHECKS) --out build/signoff/$*.record)

gate-level:
	$(MAKE) $(GATE_LEVEL)

# Move one signal pin of the top by one track along its edge in a copy of the final DEF, which
# sign-off's frozen check must fail on the pins alone
# The pin is the first one on Metal2 whose next track is clear of its neighbours, so the pin order stays.
# FROZEN_BROKEN_DEF names another final DEF of the top, such as release 1.2's.
FROZEN_BROKEN := build/frozen_broken
FROZEN_BROKEN_DEF ?= build/jbig2_cls/final.def
frozen-broken: $(FROZEN_BROKEN_DEF) build/cls_core/cls_core.lef layout/jbig2_cls/release-1.2.def
	@rm -rf $(FROZEN_BROKEN) && mkdir -p $(FROZEN_BROKEN)/jbig2_cls
	@awk 'NR == FNR { \
			if ($$1 == "TRACKS" && $$2 == "X" && $$9 == "Metal2") step = $$7; \
			if ($$1 == "PINS") inside = 1; \
			if ($$1 == "END" && $$2 == "PINS") inside = 0; \
			if (inside && $$1 == "-") { name = $$2; signal = / USE SIGNAL/; layer = "" } \
			if (inside && $$2 == "LAYER") layer = $$3; \
			if (inside && signal && layer == "Metal2" && ($$2 == "PLACED" || $$2 == "FIXED")) { count++; pin[count] = name; along[count] = $$4; edge[count] = $$5 } \
			next } \
		FNR == 1 { \
			for (i = 1; i <= count && !moved; i++) { \
				clear = 1; \
				for (j = 1; j <= count; j++) if (j != i && edge[j] == edge[i] && along[j] > along[i] && along[j] <= along[i] + step) clear = 0; \
				if (clear) moved = pin[i] } \
			inside = 0 } \
		$$1 == "PINS" { inside = 1 } \
		$$1 == "END" && $$2 == "PINS" { inside = 0 } \
		inside && $$1 == "-" { name = $$2 } \
		inside && step && name == moved && ($$2 == "PLACED" || $$2 == "FIXED") { \
			to = $$4 + step; sub(/\( -?[0-9]+ /, "( " to " ") } \
		{ print } \
		END { print moved > "/dev/stderr" }' $< $< > $(FROZEN_BROKEN)/jbig2_cls/final.def 2> $(FROZEN_BROKEN)/moved.txt
	@test -s $(FROZEN_BROKEN)/moved.txt && ! cmp -s $< $(FROZEN_BROKEN)/jbig2_cls/final.def || { echo "found no pin to move"; exit 1; }
	@echo "frozen check on a top with pin $$(cat $(FROZEN_BROKEN)/moved.txt) moved by one track"
	@$(SIGNOFF) run signoff/jbig2_cls.toml --only frozen -D layout=$(FROZEN_BROKEN)/jbig2_cls \
		--out $(FROZEN_BROKEN)/signoff > $(FROZEN_BROKEN)/signoff.log 2>&1 || true
	@grep -E '^FAIL +frozen' $(FROZEN_BROKEN)/signoff.log || { cat $(FROZEN_BROKEN)/signoff.log; echo "the frozen check passed a moved pin"; exit 1; }
	@$(PYTHON) -c "import json, sys; items = json.load(open('$(FROZEN_BROKEN)/signoff/report.json'))['checks']['frozen']['items']; \
		bad = [i['name'] + ': ' + i['text'] for i in items if i['status'] == 'fail']; print(*bad, sep='\\n'); \
		sys.exit(0 if len(bad) == 1 and bad[0].startswith('pins: 1 change') and '$$(cat $(FROZEN_BROKEN)/moved.txt) (' in bad[0] else 1)" \
		|| { echo "it failed for another cause"; exit 1; }
	@echo "the frozen check failed on the moved pin, as it must"

# Check the supply grids' current density at 1.25 times the workload against the kit's 105 C figures
# The kit states no 125 C figure, so this shows the margin at 105 C and is not a 125 C check.
DENSITY_DIR := build/density

current-density:
	$(PYTHON) scripts/check_current_density.py --report $(DENSITY_DIR)/current_density.rpt

# Divide the limits by ten, which the check must fail on its ratios alone
current-density-broken:
	@mkdir -p $(DENSITY_DIR) && rm -f $(DENSITY_DIR)/broken.rpt
	@echo "current density with the limits divided by ten"
	@if $(PYTHON) scripts/check_current_density.py --limit-scale 0.1 --report $(DENSITY_DIR)/broken.rpt > $(DENSITY_DIR)/broken.log 2>&1; then \
		echo "the check passed with the limits divided by ten"; exit 1; fi
	@sed -n '/^Result: FAIL/,$$p' $(DENSITY_DIR)/broken.rpt | grep -q ' mA against ' || { echo "it failed for another cause"; exit 1; }
	@! sed -n '/^Result: FAIL/,$$p' $(DENSITY_DIR)/broken.rpt | grep '^  ' | grep -v ' mA against '
	@sed -n '/^Result: FAIL/,$$p' $(DENSITY_DIR)/broken.rpt
	@echo "the check failed on its ratios, as it must"

# Break one level's sign-off power down by class, unit and register group
# The top finds the core's run in the folder beside its own.
POWER_RUN ?= build/signoff/cls_core
POWER_DIR ?= build/power
POWER_LEVEL = $(notdir $(patsubst %/,%,$(POWER_RUN)))

power-breakdown:
	$(PYTHON) scripts/power_breakdown.py --run $(POWER_RUN) --report $(POWER_DIR)/$(POWER_LEVEL).rpt

# Drop the clock tree's leaf buffers from a copy of the run's instances, which must fail on the
# clock class and on no other class, and then garble one row, which must fail on that row
POWER_BROKEN = $(POWER_DIR)/broken
power_broken = $(PYTHON) scripts/power_breakdown.py --run $(POWER_BROKEN)/$(POWER_LEVEL) \
	--block cls_core=$(dir $(patsubst %/,%,$(POWER_RUN)))cls_core --report $(POWER_BROKEN)/$(1).rpt > $(POWER_BROKEN)/$(1).log 2>&1

power-breakdown-broken: $(POWER_RUN)/report.json $(POWER_RUN)/power/instances.tsv
	@rm -rf $(POWER_BROKEN) && mkdir -p $(POWER_BROKEN)/$(POWER_LEVEL)/power
	@cp $(POWER_RUN)/report.json $(POWER_BROKEN)/$(POWER_LEVEL)/
	@echo "power breakdown of $(POWER_LEVEL) without its clock tree's leaf buffers"
	@grep -v '^clkbuf_leaf_' $(POWER_RUN)/power/instances.tsv > $(POWER_BROKEN)/$(POWER_LEVEL)/power/instances.tsv
	@if $(call power_broken,no_leaves); then echo "the breakdown passed without the leaf buffers"; exit 1; fi
	@grep -E '^FAIL: clock class sums to' $(POWER_BROKEN)/no_leaves.log && \
		! grep -E '^FAIL: (sequential|combinational|macro) class' $(POWER_BROKEN)/no_leaves.log || \
		{ cat $(POWER_BROKEN)/no_leaves.log; echo "it failed for another cause"; exit 1; }
	@echo "power breakdown of $(POWER_LEVEL) with line 1000 of its instances garbled"
	@awk -F '\t' -v OFS='\t' 'NR == 1000 { $$5 = "n/a" } { print }' $(POWER_RUN)/power/instances.tsv \
		> $(POWER_BROKEN)/$(POWER_LEVEL)/power/instances.tsv
	@if $(call power_broken,garbled); then echo "the breakdown passed a garbled row"; exit 1; fi
	@grep -E '^FAIL: .*instances\.tsv line 1000: cannot parse' $(POWER_BROKEN)/garbled.log || \
		{ cat $(POWER_BROKEN)/garbled.log; echo "it failed for another cause"; exit 1; }
	@echo "the breakdown failed on the clock class and on the garbled row, as it must"

.PHONY: power-breakdown power-breakdown-broken

# Reduce the layout pictures for the README
doc/cls_core_placed.png: build/cls_core/layout.png
	convert $< -resize 800x -colors 64 -strip PNG8:$@

doc/cls_core_routed.png: build/cls_core/final.png
	convert $< -resize 800x -colors 64 -strip PNG8:$@

# Draw the routed top from its merged GDS, with the core inside
build/jbig2_cls/final.png: build/jbig2_cls/final.gds scripts/gds_picture.py
	$(PYTHON_EXE) scripts/gds_picture.py --gds $< --png $@

doc/jbig2_cls_routed.png: build/jbig2_cls/final.png
	convert $< -resize 1200x -colors 64 -strip PNG8:$@

clean:
	rm -rf build/*

include tools/synth.mk
include tools/layout.mk
include tools/sim.mk
include tools/scan.mk
include tools/flat.mk
include tools/handoff.mk
include tools/gls.mk

# Metal-only ECO on the final database, where that part of the flow is present
-include tools/eco.mk

# Run the ECO stage of the top on a copy of its routed database with a change list that expects
# the wrong size of one buffer, which must stop the stage before it changes the layout
# The buffer is the first sg13g2_buf_1 or _2 of the routed DEF, picked at run time because
# synthesis names its cells afresh on every run.
# It stands below the includes, which set BUILD_ROOT, because its inputs are named from it.
# ECO_EXPECT_LAYOUT is the folder of the routed top, and the core's views come from beside it.
ECO_EXPECT_BROKEN := build/eco_expect_broken
ECO_EXPECT_LAYOUT ?= $(BUILD_ROOT)/jbig2_cls
ECO_EXPECT_CORE ?= $(dir $(ECO_EXPECT_LAYOUT))cls_core
ECO_EXPECT_VIEWS = $(ECO_EXPECT_CORE)/cls_core.lef $(foreach corner,$(CORNERS),$(ECO_EXPECT_CORE)/cls_core_$(corner).lib)
ECO_EXPECT_LIST := $(ECO_EXPECT_BROKEN)/wrong_expectation.changes
eco-expect-broken: $(ECO_EXPECT_LAYOUT)/6_route.odb $(ECO_EXPECT_LAYOUT)/6_route.def $(ECO_EXPECT_VIEWS) \
		layout/jbig2_cls/eco.tcl layout/eco_stage.tcl
	@rm -rf $(ECO_EXPECT_BROKEN) && mkdir -p $(ECO_EXPECT_BROKEN)/jbig2_cls $(ECO_EXPECT_BROKEN)/cls_core
	@cp $(ECO_EXPECT_LAYOUT)/6_route.odb $(ECO_EXPECT_BROKEN)/jbig2_cls/
	@cp $(ECO_EXPECT_VIEWS) $(ECO_EXPECT_BROKEN)/cls_core/
	@awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
		inside && $$1 == "-" && $$2 ~ /^[A-Za-z0-9_.]+$$/ && $$3 ~ /^sg13g2_buf_[12]$$/ { print $$2, $$3; exit }' \
		$(ECO_EXPECT_LAYOUT)/6_route.def > $(ECO_EXPECT_BROKEN)/buffer.txt
	@read name cell < $(ECO_EXPECT_BROKEN)/buffer.txt || { echo "no sg13g2_buf_1 or _2 in the routed top"; exit 1; }; \
		wrong=$$(case $$cell in *_1) echo sg13g2_buf_2;; *) echo sg13g2_buf_1;; esac); \
		printf '# %s is a %s, so the stage must stop on this list\nexpect %s cell %s\nresize %s sg13g2_buf_4\n' \
			$$name $$cell $$name $$wrong $$name > $(ECO_EXPECT_LIST); \
		echo "$(abspath $(ECO_EXPECT_LIST)):2: expected $$name cell $$wrong, found $$cell" > $(ECO_EXPECT_BROKEN)/message.txt; \
		echo "ECO stage of the top with $$name, a $$cell, expected as a $$wrong"
	@if $(call run_stage,$(ECO_EXPECT_BROKEN),jbig2_cls,eco,6_eco,ECO_CHANGES=$(abspath $(ECO_EXPECT_LIST))) \
		> $(ECO_EXPECT_BROKEN)/layout.log 2>&1; then \
		echo "the ECO stage passed a wrong expectation"; exit 1; fi
	@grep -F -f $(ECO_EXPECT_BROKEN)/message.txt $(ECO_EXPECT_BROKEN)/jbig2_cls/logs/6_eco.log || \
		{ tail -20 $(ECO_EXPECT_BROKEN)/jbig2_cls/logs/6_eco.log; echo "it failed for another cause"; exit 1; }
	@! grep -E '^ECO line' $(ECO_EXPECT_BROKEN)/jbig2_cls/logs/6_eco.log || { echo "it changed the layout before it stopped"; exit 1; }
	@test ! -e $(ECO_EXPECT_BROKEN)/jbig2_cls/6_eco.odb || { echo "it saved a database"; exit 1; }
	@echo "the ECO stage stopped on the wrong expectation, as it must"

.PHONY: eco-expect-broken
