# Gate-level power-cycle and reset simulations with poppy
#
#   make -f tools/gls.mk power-cycle          two power cycles of the final netlists, then the dense strip
#   make -f tools/gls.mk power-cycle-broken   the same with one clamp bypassed, which must fail
#   make -f tools/gls.mk reset-x              each reset at its minimum length from x
#   make -f tools/gls.mk reset-x-broken       the same with the reset of s_axil_rvalid cut, which must fail
#
# CORE_NETLIST and TOP_NETLIST, given on the command line or in the environment, select other netlists
# of the two levels. Everything is written under build/gls.

ifndef GLS_RULES
GLS_RULES := 1

GLS_POPPY ?= poppy
GLS_PYTHON ?= python3
GLS_THREADS ?= 4
GLS_SEED ?= 1
GLS_POWER_TIMEOUT ?= 2400
GLS_RESET_TIMEOUT ?= 900
GLS_DIR := build/gls

# Netlists: final.v of each level unless the caller names others
gls_chosen = $(if $(filter command line environment environment override,$(origin $(1))),$($(1)),$(2))
GLS_CORE_NETLIST := $(call gls_chosen,CORE_NETLIST,build/cls_core/final.v)
GLS_TOP_NETLIST := $(call gls_chosen,TOP_NETLIST,build/jbig2_cls/final.v)

GLS_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
GLS_SRAM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_, \
	core_behavioral_bm_bist.v 512x64_c2_bm_bist.v 256x64_c2_bm_bist.v 512x32_c2_bm_bist.v)
GLS_MODELS := $(GLS_CELL_MODELS)/sg13g2_udp.v $(GLS_CELL_MODELS)/sg13g2_stdcell.v $(GLS_SRAM_MODELS)
GLS_SCRIPT := $(GLS_PYTHON) scripts/gls_netlist.py
GLS_LIST_MODELS := --models $(GLS_CELL_MODELS)/sg13g2_stdcell.v $(GLS_SRAM_MODELS)

# The netlists are read where they lie and never named as prerequisites, so that no layout stage reruns
# from here. The lists and broken copies are written again on every run.
gls_present = for file in $(1); do test -f $$file || { echo "gate-level: $$file is missing"; exit 1; }; done

# Force, flop and port lists of a pair of netlists: core, top, folder
gls_lists = mkdir -p $(3) && $(GLS_SCRIPT) lists --core $(1) --top $(2) $(GLS_LIST_MODELS) --output $(3)/gls_lists.svh

# Run one bench on a pair of netlists: bench module, top netlist, lists folder, log name, time limit, tag
# The log keeps the simulator's exit code on its last line, and the bench lines are shown as they come.
gls_run = mkdir -p $(GLS_DIR); \
	echo "gate-level $(1) on $(GLS_CORE_NETLIST) and $(2), log $(GLS_DIR)/$(4).log"; \
	start=$$(date +%s); \
	{ timeout $(5) $(GLS_POPPY) sim -DFUNCTIONAL $(GLS_MODELS) $(GLS_CORE_NETLIST) $(2) tb/$(1).sv \
		+incdir+$(3) +incdir+tb --top $(1) -nospecify --threads $(GLS_THREADS) --build-threads $(GLS_THREADS) \
		--seed $(GLS_SEED) +seed=$(GLS_SEED) 2>&1; echo "exit $$?"; } \
		| tee $(GLS_DIR)/$(4).log | grep --line-buffered -E '^($(6)|ERROR)'; \
	echo "gate-level $(1): $$(( $$(date +%s) - start )) s, simulator $$(tail -1 $(GLS_DIR)/$(4).log)"

# Pass only on the bench's PASS line and a clean exit
gls_passed = tail -1 $(GLS_DIR)/$(1).log | grep -qx 'exit 0' && grep -q '^$(2) PASS' $(GLS_DIR)/$(1).log

# Pass only on a FAIL verdict that names the expected fault
gls_failed = if tail -1 $(GLS_DIR)/$(1).log | grep -qx 'exit 0'; then echo "$(1) passed on a broken netlist"; exit 1; fi; \
	grep -q '^$(2) FAIL' $(GLS_DIR)/$(1).log || { echo "$(1) ended without a verdict"; exit 1; }; \
	grep -q '$(3)' $(GLS_DIR)/$(1).log || { echo "$(1) failed without reporting: $(3)"; exit 1; }

power-cycle:
	@$(call gls_present,$(GLS_CORE_NETLIST) $(GLS_TOP_NETLIST)); \
	$(call gls_lists,$(GLS_CORE_NETLIST),$(GLS_TOP_NETLIST),$(GLS_DIR)/final) || exit 1; \
	$(call gls_run,power_cycle_tb,$(GLS_TOP_NETLIST),$(GLS_DIR)/final,power_cycle,$(GLS_POWER_TIMEOUT),POWER); \
	$(call gls_passed,power_cycle,POWER) || { tail -5 $(GLS_DIR)/power_cycle.log; echo "power cycle FAILED"; exit 1; }; \
	echo "power cycle passed"

power-cycle-broken:
	@$(call gls_present,$(GLS_CORE_NETLIST) $(GLS_TOP_NETLIST)); \
	mkdir -p $(GLS_DIR)/clamp_bypassed; \
	$(GLS_SCRIPT) bypass-clamp --top $(GLS_TOP_NETLIST) $(GLS_LIST_MODELS) --port m_axis_tvalid \
		--output $(GLS_DIR)/clamp_bypassed/jbig2_cls.v || exit 1; \
	$(call gls_lists,$(GLS_CORE_NETLIST),$(GLS_DIR)/clamp_bypassed/jbig2_cls.v,$(GLS_DIR)/clamp_bypassed) || exit 1; \
	$(call gls_run,power_cycle_tb,$(GLS_DIR)/clamp_bypassed/jbig2_cls.v,$(GLS_DIR)/clamp_bypassed,power_cycle_broken,$(GLS_POWER_TIMEOUT),POWER); \
	$(call gls_failed,power_cycle_broken,POWER,output m_axis_tvalid is x while the clamps are set); \
	echo "power cycle failed on the bypassed clamp of m_axis_tvalid, as it must"

reset-x:
	@$(call gls_present,$(GLS_CORE_NETLIST) $(GLS_TOP_NETLIST)); \
	$(call gls_lists,$(GLS_CORE_NETLIST),$(GLS_TOP_NETLIST),$(GLS_DIR)/final) || exit 1; \
	$(call gls_run,reset_x_tb,$(GLS_TOP_NETLIST),$(GLS_DIR)/final,reset_x,$(GLS_RESET_TIMEOUT),RESET); \
	$(call gls_passed,reset_x,RESET) || { tail -5 $(GLS_DIR)/reset_x.log; echo "reset from x FAILED"; exit 1; }; \
	echo "reset from x passed"

reset-x-broken:
	@$(call gls_present,$(GLS_CORE_NETLIST) $(GLS_TOP_NETLIST)); \
	mkdir -p $(GLS_DIR)/reset_cut; \
	$(GLS_SCRIPT) cut-reset --netlist $(GLS_TOP_NETLIST) $(GLS_LIST_MODELS) --flop u_axil.s_axil_rvalid \
		--output $(GLS_DIR)/reset_cut/jbig2_cls.v || exit 1; \
	$(call gls_lists,$(GLS_CORE_NETLIST),$(GLS_DIR)/reset_cut/jbig2_cls.v,$(GLS_DIR)/reset_cut) || exit 1; \
	$(call gls_run,reset_x_tb,$(GLS_DIR)/reset_cut/jbig2_cls.v,$(GLS_DIR)/reset_cut,reset_x_broken,$(GLS_RESET_TIMEOUT),RESET); \
	$(call gls_failed,reset_x_broken,RESET,control output s_axil_rvalid is x after axil_rst_n alone); \
	echo "reset from x failed on the cut reset of s_axil_rvalid, as it must"

.PHONY: power-cycle power-cycle-broken reset-x reset-x-broken

endif
