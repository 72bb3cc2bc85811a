# Testbench runs in the simulator, included by the project Makefile

POPPY ?= poppy
SIM_THREADS ?= 4
SIM_RUNS := workload saturation capacity rotation bypass power axil_reset test_mode limits resets registers backpressure
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

.PHONY: sim

build/sim/files.f: FORCE
	@mkdir -p build/sim
	@{ echo -DFUNCTIONAL; echo tb/jbig2_cls_tb.sv; ls rtl/*.v; \
	   echo $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v; \
	   for size in 512x64 256x64 512x32; do echo $(SRAM_MODELS)/RM_IHPSG13_1P_$${size}_c2_bm_bist.v; done; \
	   echo $(CELL_MODELS)/sg13g2_udp.v; echo $(CELL_MODELS)/sg13g2_stdcell.v; } > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

# Run every testbench run and stop at the first failure
sim: build/sim/files.f
	@for run in $(SIM_RUNS); do \
		echo "simulator run $$run"; \
		$(POPPY) sim -f build/sim/files.f --top jbig2_cls_tb --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
			--cache build/sim/cache +test=$$run +period_ns=7.8125 > build/sim/$$run.log 2>&1 \
			|| { tail -20 build/sim/$$run.log; exit 1; }; \
		tail -1 build/sim/$$run.log | grep -q "BENCH PASS" || { tail -20 build/sim/$$run.log; exit 1; }; \
		grep -h "FIGURE" build/sim/$$run.log || true; \
	done
