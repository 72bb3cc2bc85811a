# JBIG2 symbol classifier build

NUM_LANES ?= 16
PYTHON ?= python3
SIGNOFF ?= signoff
LEVELS := cls_core jbig2_cls

.PHONY: all cases model-test lint bench mutants early ci signoff record record-cls_core record-jbig2_cls frozen-broken check-floorplan check-clamps check-final handoff clean current-density current-density-broken signoff-levels gate-level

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

# Check that every core port passes a clamp
check-clamps: build/jbig2_cls/synth.v
	$(PYTHON) scripts/check_clamps.py --netlist build/jbig2_cls/synth.v

# Test command of the project
# The equivalence check runs in a second make, which then finds the final netlists
ci:
	$(MAKE) lint bench sim sim-probe-broken sim-test_mode-broken sim-clock-broken mutants \
		check-floorplan check-final check-clamps scan-shift
	$(MAKE) equiv early upf-readback upf-readback-broken

# Own checks of the signed-off design, and the broken inputs that each of them must fail on
OWN_CHECKS := sim check-final check-clamps scan-shift equiv flat-timing upf-readback current-density \
	handoff handoff-check handoff-timing
BROKEN_CHECKS := sim-probe-broken sim-test_mode-broken sim-clock-broken scan-shift-broken upf-readback-broken \
	current-density-broken handoff-sdc-broken handoff-check-broken handoff-timing-broken frozen-broken
GATE_LEVEL := power-cycle reset-x power-cycle-broken reset-x-broken

# Whole sign-off of every level from a clean checkout, then the project's own checks
# The gate-level simulations of the final netlists run beside the sign-off runs, one at a time.
signoff: final-cls_core abstract-cls_core final-jbig2_cls abstract-jbig2_cls
	$(MAKE) -j 2 signoff-levels gate-level
	$(MAKE) $(OWN_CHECKS) FLAT_SPEF=signoff
	$(MAKE) $(BROKEN_CHECKS)

# Whole sign-off of each level at the release bars, its figures compared with runs/signoff.csv
signoff-levels:
	$(SIGNOFF) run signoff/cls_core.toml -j 8 --release
	$(SIGNOFF) run signoff/jbig2_cls.toml -j 8 --release

# Write both levels' sign-off figures to runs/signoff.csv, after a change that moves them
# The file is committed on its own, naming the run that wrote it. RECORD_CHECKS limits the runs
# to the checks that give the recorded figures, which then renew only those. The core goes first
# and into its usual folder, because the top takes the core's power from its report there.
RECORD_CHECKS ?=
record: final-cls_core abstract-cls_core final-jbig2_cls abstract-jbig2_cls
	$(MAKE) record-cls_core
	$(MAKE) record-jbig2_cls

record-cls_core record-jbig2_cls: record-%:
	$(SIGNOFF) run signoff/$*.toml -j 8 --record $(if $(RECORD_CHECKS),--only $(RECORD_CHECKS))

gate-level:
	$(MAKE) $(GATE_LEVEL)

# Run the ECO stage of the top on a copy of its routed database with a change list that alters
# the logic (tests/eco/logic_change.changes), which sign-off's frozen check must fail
FROZEN_BROKEN := build/frozen_broken
frozen-broken: build/jbig2_cls/6_route.odb build/jbig2_cls/6_route.def $(BLOCK_VIEWS)
	@rm -rf $(FROZEN_BROKEN) && mkdir -p $(FROZEN_BROKEN)/jbig2_cls $(FROZEN_BROKEN)/cls_core
	@cp build/jbig2_cls/6_route.odb build/jbig2_cls/6_route.def $(FROZEN_BROKEN)/jbig2_cls/
	@cp $(BLOCK_VIEWS) $(FROZEN_BROKEN)/cls_core/
	@$(MAKE) --no-print-directory BUILD_ROOT=$(FROZEN_BROKEN) ECO_CHANGES_jbig2_cls=tests/eco/logic_change.changes \
		-o $(FROZEN_BROKEN)/jbig2_cls/6_route.odb -o $(FROZEN_BROKEN)/jbig2_cls/6_route.def \
		$(foreach view,$(BLOCK_VIEWS),-o $(FROZEN_BROKEN)/cls_core/$(notdir $(view))) \
		$(FROZEN_BROKEN)/jbig2_cls/final.def > $(FROZEN_BROKEN)/layout.log 2>&1
	@echo "frozen check on a top whose ECO changed its logic"
	@$(SIGNOFF) run signoff/jbig2_cls.toml --only frozen -D layout=$(FROZEN_BROKEN)/jbig2_cls \
		--out $(FROZEN_BROKEN)/signoff > $(FROZEN_BROKEN)/signoff.log 2>&1 || true
	@grep -E '^FAIL +frozen' $(FROZEN_BROKEN)/signoff.log || { cat $(FROZEN_BROKEN)/signoff.log; echo "the frozen check passed a changed logic"; exit 1; }
	@$(PYTHON) -c "import json, sys; items = json.load(open('$(FROZEN_BROKEN)/signoff/report.json'))['checks']['frozen']['items']; \
		bad = [i['name'] + ': ' + i['text'] for i in items if i['status'] == 'fail']; print(*bad, sep='\\n'); \
		sys.exit(0 if bad and all(b.startswith('logic') for b in bad) else 1)" || { echo "it failed for another cause"; exit 1; }
	@echo "the frozen check failed, as it must"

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
