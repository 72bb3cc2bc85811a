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
