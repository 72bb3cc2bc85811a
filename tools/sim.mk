# Testbench runs in the simulator, included by the project Makefile

POPPY ?= poppy
SIM_THREADS ?= 4

# Move the file list, the logs and the cache out of build/sim with SIM_DIR
SIM_DIR ?= build/sim
SIM_RUNS := workload saturation capacity rotation bypass power axil_reset test_mode limits resets registers backpressure
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

.PHONY: sim sim-probe-broken sim-test_mode-broken sim-clock-broken

# The probes bind into the lane array and the top, so only the simulator loads them and sign-off's bench never
# reaches inside
$(SIM_DIR)/files.f: FORCE
	@mkdir -p $(SIM_DIR)
	@{ echo -DFUNCTIONAL; echo tb/jbig2_cls_tb.sv; echo tb/round_probe.sv; echo tb/clock_probe.sv; ls rtl/*.v; \
	   echo $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v; \
	   for size in 512x64 256x64 512x32; do echo $(SRAM_MODELS)/RM_IHPSG13_1P_$${size}_c2_bm_bist.v; done; \
	   echo $(CELL_MODELS)/sg13g2_udp.v; echo $(CELL_MODELS)/sg13g2_stdcell.v; } > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

# Run the bench once: log name, plusargs, file list (default $(SIM_DIR)/files.f)
# The clock probe prints its counts after the bench has finished, so a run passes with exit code 0, BENCH PASS as
# its last line ahead of those counts, and the probe having watched OFF and ON cycles. Every run starts OFF and
# powers up, so a zero count means that the probe lost track of the sequencer.
run_bench = { $(POPPY) sim -f $(or $(3),$(SIM_DIR)/files.f) --top jbig2_cls_tb --threads $(SIM_THREADS) \
	--build-threads $(SIM_THREADS) --cache $(SIM_DIR)/cache $(2) +period_ns=7.8125 > $(SIM_DIR)/$(1).log 2>&1 && \
	grep -v "^clock probe: " $(SIM_DIR)/$(1).log | tail -1 | grep -q "BENCH PASS" && \
	grep -q "^clock probe: [1-9][0-9]* clk cycles without" $(SIM_DIR)/$(1).log && \
	grep -q "^clock probe: [1-9][0-9]* clk cycles ON" $(SIM_DIR)/$(1).log; }

# Run a bench that must fail with a given message: log name, plusargs, file list, message
expect_failure = echo "simulator run $(1), which must fail"; \
	if $(call run_bench,$(1),$(2),$(3)); then echo "$(1) passed"; exit 1; fi; \
	grep -h "BENCH FAIL" $(SIM_DIR)/$(1).log; \
	grep -q "BENCH FAIL: $(4)" $(SIM_DIR)/$(1).log || \
		{ echo "$(1) failed without the expected message"; tail -5 $(SIM_DIR)/$(1).log; exit 1; }

# Run every testbench run and stop at the first failure
sim: $(SIM_DIR)/files.f
	@for run in $(SIM_RUNS); do \
		echo "simulator run $$run"; \
		$(call run_bench,$$run,+test=$$run) || { tail -20 $(SIM_DIR)/$$run.log; exit 1; }; \
		grep -h "FIGURE\|round probe\|clock probe" $(SIM_DIR)/$$run.log || true; \
	done

# Raise the model's comparison count (setup word 13) of a copy of the saturation case by one
$(SIM_DIR)/broken_cases/saturation/setup.hex: tests/cases/saturation/setup.hex
	@mkdir -p $(dir $@)
	@cp tests/cases/saturation/raster.hex tests/cases/saturation/records.hex $(dir $@)
	@grep -q '^//' $< || { echo "$<: no header line"; exit 1; }
	@count=$$(sed -n 15p $<); sed "15s/.*/$$(printf %08x $$((0x$$count + 1)))/" $< > $@

sim-probe-broken: $(SIM_DIR)/files.f $(SIM_DIR)/broken_cases/saturation/setup.hex
	@$(call expect_failure,probe_broken,+test=saturation +cases=$(SIM_DIR)/broken_cases,,round probe: .* comparisons, the case counts)
	@grep -h "^\[.*round probe" $(SIM_DIR)/probe_broken.log
	@echo "the round probe failed on the wrong count, as it must"

# Open the raster input of a copy of the top in test mode, as an RTL fix of the gate would
$(SIM_DIR)/raster_open/jbig2_cls.v: rtl/jbig2_cls.v
	@mkdir -p $(dir $@)
	@sed 's/ & raster_open;/ \& (raster_open | test_mode);/' $< > $@
	@test "$$(grep -c 'raster_open | test_mode' $@)" -eq 2 || { echo "$<: the raster gate was not found"; exit 1; }

$(SIM_DIR)/raster_open/files.f: $(SIM_DIR)/files.f $(SIM_DIR)/raster_open/jbig2_cls.v
	@$(call swap_file,$@,$(SIM_DIR)/raster_open/jbig2_cls.v)

# The test_mode run breaking the test-mode rule three ways, and on a top whose raster input opens in test mode
sim-test_mode-broken: $(SIM_DIR)/files.f $(SIM_DIR)/raster_open/files.f
	@$(call expect_failure,test_mode_high,+test=test_mode +break_test_mode_rule=high,,test-mode rule)
	@$(call expect_failure,test_mode_short,+test=test_mode +break_test_mode_rule=short,,test-mode rule)
	@$(call expect_failure,test_mode_unknown,+test=test_mode +break_test_mode_rule=unknown,,control output unknown)
	@$(call expect_failure,test_mode_raster_open,+test=test_mode,$(SIM_DIR)/raster_open/files.f,s_axis_tready high in test mode)
	@echo "every broken test_mode run failed, as it must"

# Comma for sed ranges in call arguments
COMMA := ,

# Swap one RTL file of the list for its copy: new list, copy
swap_file = sed 's|^rtl/$(notdir $(2))$$|$(2)|' $(SIM_DIR)/files.f > $(1) && grep -qx '$(2)' $(1)

# Change exactly one line of a copy, or stop: sed script, source, copy, what was not found
edit_copy = mkdir -p $(dir $(3)) && sed "$(1)" $(2) > $(3) && \
	{ test "$$(diff $(2) $(3) | grep -c '^>')" -eq 1 || { echo "$(2): $(4) was not found"; exit 1; }; }

# Hold the core clock gate of a copy of the top open
$(SIM_DIR)/clock_open/jbig2_cls.v: rtl/jbig2_cls.v
	@$(call edit_copy,s/\.enable(clock_enable)/.enable(1'b1)/,$<,$@,the clock gate enable)

$(SIM_DIR)/clock_open/files.f: $(SIM_DIR)/files.f $(SIM_DIR)/clock_open/jbig2_cls.v
	@$(call swap_file,$@,$(SIM_DIR)/clock_open/jbig2_cls.v)

# Leave the core clock running in power-down step 4 of a copy of the sequencer
$(SIM_DIR)/clock_kept/power_sequencer.v: rtl/power_sequencer.v
	@$(call edit_copy,/if (idle) begin/$(COMMA)/end/s/clock_enable <= 1'b0;/clock_enable <= 1'b1;/,$<,$@,the clock stop)

$(SIM_DIR)/clock_kept/files.f: $(SIM_DIR)/files.f $(SIM_DIR)/clock_kept/power_sequencer.v
	@$(call swap_file,$@,$(SIM_DIR)/clock_kept/power_sequencer.v)

# Stop the core clock in ON in a copy of the sequencer
$(SIM_DIR)/clock_stopped/power_sequencer.v: rtl/power_sequencer.v
	@$(call edit_copy,s/^\( *\)ON: begin$$/&\n\1    clock_enable <= 1'b0;/,$<,$@,the ON state)

$(SIM_DIR)/clock_stopped/files.f: $(SIM_DIR)/files.f $(SIM_DIR)/clock_stopped/power_sequencer.v
	@$(call swap_file,$@,$(SIM_DIR)/clock_stopped/power_sequencer.v)

# The power run on each broken core clock
sim-clock-broken: $(SIM_DIR)/clock_open/files.f $(SIM_DIR)/clock_kept/files.f $(SIM_DIR)/clock_stopped/files.f
	@$(call expect_failure,clock_open,+test=power,$(SIM_DIR)/clock_open/files.f,clock probe: core clock rose without pwr_req and pwr_ack)
	@$(call expect_failure,clock_kept,+test=power,$(SIM_DIR)/clock_kept/files.f,clock probe: core clock ran [0-9]* clk cycles before pwr_req fell)
	@$(call expect_failure,clock_stopped,+test=power,$(SIM_DIR)/clock_stopped/files.f,clock probe: core clock stopped while the sequencer is ON)
	@grep -h "^clock probe: " $(SIM_DIR)/clock_open.log $(SIM_DIR)/clock_kept.log $(SIM_DIR)/clock_stopped.log
	@echo "the clock probe failed on every broken core clock, as it must"

# Run the workload with the clock enable probes of tests/power bound into the RTL
ENABLE_PROBES ?= $(sort $(wildcard tests/power/*.sv))

$(SIM_DIR)/enable_probe/files.f: $(SIM_DIR)/files.f $(ENABLE_PROBES)
	@mkdir -p $(dir $@)
	@{ cat $(SIM_DIR)/files.f; for file in $(ENABLE_PROBES); do echo $$file; done; } > $@

enable-probe: $(SIM_DIR)/enable_probe/files.f
	@echo "simulator run workload with the enable probes"
	@$(POPPY) sim -f $(SIM_DIR)/enable_probe/files.f --top jbig2_cls_tb --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
		--cache $(SIM_DIR)/cache +test=workload +period_ns=7.8125 > $(SIM_DIR)/enable_probe.log 2>&1 || \
		{ tail -20 $(SIM_DIR)/enable_probe.log; exit 1; }
	@grep -v "^clock probe: \|^enable probe: " $(SIM_DIR)/enable_probe.log | tail -1 | grep -q "BENCH PASS" || \
		{ tail -20 $(SIM_DIR)/enable_probe.log; exit 1; }
	@grep -q "^enable probe: " $(SIM_DIR)/enable_probe.log || { echo "no enable probe printed"; exit 1; }
	@grep -h "^enable probe: " $(SIM_DIR)/enable_probe.log

.PHONY: enable-probe

# Clock gate mutants of the core, each a copy of one RTL file with one gate enable held at 1 (open) or 0 (closed)
GATE_JOBS ?= 4
GATE_SUBDIR ?= gate_mutants
GATE_DIR = $(SIM_DIR)/$(GATE_SUBDIR)
GATE_SOURCE ?= rtl

# List every gate statement of the core as FILE.GATE, without the top's power gate
# It is expanded only by the mutant targets, so other targets do not read the RTL for it.
PAREN := (
GATE_STATEMENTS = $(shell grep -o 'clock_gate u_[A-Za-z0-9_]* [$(PAREN)]' \
	$(filter-out $(GATE_SOURCE)/jbig2_cls.v,$(wildcard $(GATE_SOURCE)/*.v)) | \
	sed 's|^$(GATE_SOURCE)/\([A-Za-z0-9_]*\)\.v:clock_gate \(u_[A-Za-z0-9_]*\) [$(PAREN)]$$|\1.\2|')
GATE_MUTANTS ?= $(addsuffix .open,$(GATE_STATEMENTS)) $(addsuffix .closed,$(GATE_STATEMENTS))
GATE_RESULTS = $(foreach mutant,$(GATE_MUTANTS),$(GATE_DIR)/$(mutant)/result)

# The broken variant's closed mutant keeps its own enable, bracketed so that exactly one line still differs
GATE_ENABLE_open := 1'b1
GATE_ENABLE_closed := 1'b0
GATE_ENABLE_unchanged := (\1)
GATE_CLOSED ?= closed
gate_enable = $(GATE_ENABLE_$(if $(filter closed,$(1)),$(GATE_CLOSED),$(1)))

# Word of a mutant name: 1 file, 2 gate statement, 3 kind
gate_part = $(word $(1),$(subst ., ,$*))

# Run one mutant: a closed one up to its first failing run, an open one through every run
# A failing run counts only with a BENCH line in its log, so a simulator that did not run stops the target.
$(GATE_DIR)/%/result: $(GATE_DIR)/files.f $(wildcard $(GATE_DIR)/rtl/*.v tb/*.sv tests/cases/*/*.hex)
	@rm -f $@
	@$(call edit_copy,/clock_gate $(call gate_part,2) [(]/$(COMMA)/[)];/s/\.enable(\(.*\))/.enable($(call gate_enable,$(call gate_part,3)))/,$(GATE_DIR)/rtl/$(call gate_part,1).v,$(@D)/$(call gate_part,1).v,the enable of $(call gate_part,2))
	@sed 's|^$(GATE_DIR)/rtl/$(call gate_part,1).v$$|$(@D)/$(call gate_part,1).v|' $(GATE_DIR)/files.f > $(@D)/files.f && \
		grep -qx '$(@D)/$(call gate_part,1).v' $(@D)/files.f
	@caught=; \
	for run in $(SIM_RUNS); do \
		if $(call run_bench,$(GATE_SUBDIR)/$*/$$run,+test=$$run,$(@D)/files.f); then continue; fi; \
		grep -q "^BENCH FAIL\|^BENCH PASS" $(@D)/$$run.log || \
			{ echo "gate mutant $*: $$run did not run"; tail -5 $(@D)/$$run.log; exit 1; }; \
		caught="$$caught $$run"; \
		test "$(call gate_part,3)" = open || break; \
	done; \
	if test -n "$$caught"; then result="caught by $$(echo $$caught | tr ' ' ,)"; else result=survived; fi; \
	echo "gate mutant $*: $$result"; \
	printf "%-24s %-26s %-6s %s\n" rtl/$(call gate_part,1).v $(call gate_part,2) $(call gate_part,3) "$$result" > $@.new
	@mv $@.new $@

# Fail on a closed mutant that survives and on an open one that is caught
gate-mutant-summary: $(GATE_RESULTS)
	@test -n "$(GATE_MUTANTS)" || { echo "no clock gate statement found in $(GATE_SOURCE)/"; exit 1; }
	@cat $(GATE_RESULTS) > $(GATE_DIR)/summary.txt
	@cat $(GATE_DIR)/summary.txt
	@for kind in open closed; do \
		echo "$$kind: $$(grep -c "^[^ ]* *[^ ]* *$$kind *caught" $(GATE_DIR)/summary.txt) caught," \
			"$$(grep -c "^[^ ]* *[^ ]* *$$kind *survived" $(GATE_DIR)/summary.txt) survived"; \
	done
	@failed=0; \
	while read -r file gate kind result; do \
		case "$$kind $$result" in \
			"closed survived") echo "closed mutant survived: $$file $$gate"; failed=1 ;; \
			"open caught"*) echo "open mutant caught: $$file $$gate, $$result"; failed=1 ;; \
		esac; \
	done < $(GATE_DIR)/summary.txt; \
	exit $$failed

# Take a copy of the RTL, then run the mutants of its gates
# The mutants read the copy because the RTL may be edited while they run.
gate-mutants: $(SIM_DIR)/files.f
	@if git diff --quiet HEAD -- rtl; then echo "RTL of commit $$(git rev-parse --short HEAD)"; \
		else echo "RTL of the working tree, changed from commit $$(git rev-parse --short HEAD)"; fi
	@rm -rf $(GATE_DIR)/rtl && mkdir -p $(GATE_DIR)/rtl && cp -p rtl/*.v $(GATE_DIR)/rtl/
	@sed 's|^rtl/|$(GATE_DIR)/rtl/|' $(SIM_DIR)/files.f > $(GATE_DIR)/files.f
	@echo "gate mutants of $(GATE_DIR)/rtl, $(GATE_JOBS) at a time"
	@$(MAKE) --no-print-directory -j $(GATE_JOBS) SIM_THREADS=1 GATE_SOURCE=$(GATE_DIR)/rtl gate-mutant-summary

# Run one closed mutant that keeps its own enable, which must survive and fail the target
GATE_BROKEN := labeler.u_gate_used.closed

gate-mutants-broken: $(SIM_DIR)/files.f
	@echo "gate mutant $(GATE_BROKEN) with its own enable, which must be reported as survived"
	@if $(MAKE) --no-print-directory gate-mutants GATE_SUBDIR=gate_mutants_broken GATE_CLOSED=unchanged \
		GATE_MUTANTS=$(GATE_BROKEN) > $(SIM_DIR)/gate_mutants_broken.log 2>&1; then \
		cat $(SIM_DIR)/gate_mutants_broken.log; echo "gate-mutants passed"; exit 1; fi
	@cat $(SIM_DIR)/gate_mutants_broken.log
	@grep -q "^closed mutant survived: rtl/labeler.v u_gate_used$$" $(SIM_DIR)/gate_mutants_broken.log || \
		{ echo "gate-mutants failed without reporting the survivor"; exit 1; }
	@echo "gate-mutants reported the unchanged closed mutant as survived and failed, as it must"

.PHONY: gate-mutants gate-mutant-summary gate-mutants-broken
