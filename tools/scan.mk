# Scan shift simulation with poppy
#
#   make -f tools/scan.mk scan-shift          every chain of the placed netlists, from random start states
#   make -f tools/scan.mk scan-shift-broken   the same with one chain broken, which must fail
#
# BUILD_ROOT points at the placed layout, whose chains the later stages keep, CORE_NETLIST and
# TOP_NETLIST at other netlists of the same layout, and SCAN_SEEDS sets the start states.

POPPY ?= poppy
BUILD_ROOT ?= build
PYTHON_EXE ?= python3
SCAN_SEEDS ?= 1 2 3
SCAN_TIMEOUT ?= 1800

KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_, \
		core_behavioral_bm_bist.v 512x64_c2_bm_bist.v 256x64_c2_bm_bist.v 512x32_c2_bm_bist.v)

SCAN_DIR := $(BUILD_ROOT)/scan
CORE_NETLIST ?= $(BUILD_ROOT)/cls_core/4_place.v
TOP_NETLIST ?= $(BUILD_ROOT)/jbig2_cls/4_place.v
CORE_CHAINS := $(BUILD_ROOT)/cls_core/reports/scan_chains.rpt
TOP_CHAINS := $(BUILD_ROOT)/jbig2_cls/reports/scan_chains.rpt

# The placement writes the netlist and the chain report beside its database
$(CORE_NETLIST) $(CORE_CHAINS): $(BUILD_ROOT)/cls_core/4_place.odb ;
$(TOP_NETLIST) $(TOP_CHAINS): $(BUILD_ROOT)/jbig2_cls/4_place.odb ;

$(SCAN_DIR)/lengths.f: $(CORE_CHAINS) $(TOP_CHAINS) scripts/scan_shift.py
	mkdir -p $(SCAN_DIR)
	$(PYTHON_EXE) scripts/scan_shift.py lengths --core $(CORE_CHAINS) --top $(TOP_CHAINS) --output $@

$(SCAN_DIR)/cls_core_broken.v: $(CORE_NETLIST) $(CORE_CHAINS) scripts/scan_shift.py
	$(PYTHON_EXE) scripts/scan_shift.py break --netlist $(CORE_NETLIST) --report $(CORE_CHAINS) --output $@

# Shift the chains of a core netlist with the top netlist: core netlist, run name, seeds
# Every run is kept in its own log, and its SCAN lines are shown once it ends.
run_shift = failed=0; \
	for seed in $(3); do \
		echo "scan shift ($(2)), seed $$seed"; \
		timeout $(SCAN_TIMEOUT) $(POPPY) sim -DFUNCTIONAL $(KIT_MODELS) $(1) $(TOP_NETLIST) scripts/scan_shift.sv \
			-f $(SCAN_DIR)/lengths.f --top scan_shift_tb -nospecify -initreg random:$$seed --seed $$seed \
			--threads 4 +seed=$$seed > $(SCAN_DIR)/$(2)_$$seed.log 2>&1 || failed=1; \
		grep -E '^(SCAN|ERROR)' $(SCAN_DIR)/$(2)_$$seed.log | grep -v 'bits checked'; \
	done

scan-shift: $(SCAN_DIR)/lengths.f $(CORE_NETLIST) $(TOP_NETLIST) scripts/scan_shift.sv
	@$(call run_shift,$(CORE_NETLIST),chains,$(SCAN_SEEDS)); \
	if [ $$failed -ne 0 ]; then echo "scan shift FAILED"; exit 1; fi; \
	echo "scan shift passed for seeds $(SCAN_SEEDS)"

scan-shift-broken: $(SCAN_DIR)/lengths.f $(SCAN_DIR)/cls_core_broken.v $(TOP_NETLIST) scripts/scan_shift.sv
	@$(call run_shift,$(SCAN_DIR)/cls_core_broken.v,broken,1); \
	if [ $$failed -eq 0 ]; then echo "scan shift passed on a broken chain"; exit 1; fi; \
	grep -q 'SCAN FAIL' $(SCAN_DIR)/broken_1.log || { echo "scan shift on a broken chain ended without a verdict"; exit 1; }; \
	echo "scan shift failed on the broken chain, as it must"

.PHONY: scan-shift scan-shift-broken
