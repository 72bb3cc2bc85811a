# Gate-level power-cycle and reset simulations with poppy
#
#   make -f tools/gls.mk power-cycle          two power cycles of the final netlists, the dense strip and a full dictionary
#   make -f tools/gls.mk power-cycle-broken   the same with one clamp bypassed, which must fail
#   make -f tools/gls.mk reset-x              each reset at its minimum length from x
#   make -f tools/gls.mk reset-x-broken       the same with the reset of s_axil_rvalid cut, which must fail
#   make -f tools/gls.mk gls-rtl              both benches on the RTL, in seconds
#   make -f tools/gls.mk gls-rtl-broken       the benches on RTL copies without each release 1.2 change
#
# CORE_NETLIST and TOP_NETLIST, given on the command line or in the environment, select other netlists
# of the two levels. Everything is written under GLS_DIR.

ifndef GLS_RULES
GLS_RULES := 1

GLS_POPPY ?= poppy
GLS_PYTHON ?= python3
GLS_THREADS ?= 4
GLS_SEED ?= 1
GLS_POWER_TIMEOUT ?= 14400
GLS_RESET_TIMEOUT ?= 900
GLS_RTL_TIMEOUT ?= 300
GLS_DIR ?= build/gls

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
GLS_RTL := $(sort $(wildcard rtl/*.v))

# The netlists are read where they lie and never named as prerequisites, so that no layout stage reruns
# from here. The lists and broken copies are written again on every run.
gls_present = for file in $(1); do test -f $$file || { echo "gate-level: $$file is missing"; exit 1; }; done

# Start the log of a run: log name
gls_log = mkdir -p $(GLS_DIR) && : > $(GLS_DIR)/$(1).log

# Run a script, its output shown and kept in the log of the run: command, log name
gls_step = $(1) > $(GLS_DIR)/$(2).step 2>&1; status=$$?; cat $(GLS_DIR)/$(2).step | tee -a $(GLS_DIR)/$(2).log; \
	rm -f $(GLS_DIR)/$(2).step; test $$status -eq 0

# Force, flop and port lists of a pair of netlists: core, top, folder, log name
gls_lists = mkdir -p $(3) && \
	$(call gls_step,$(GLS_SCRIPT) lists --core $(1) --top $(2) $(GLS_LIST_MODELS) --output $(3)/gls_lists.svh,$(4))

# Run one bench: bench module, design files, lists folder, log name, time limit, tag
# The log keeps the simulator's exit code on its last line, and the bench lines are shown as they come.
gls_run = mkdir -p $(GLS_DIR); \
	echo "gate-level $(1) on $(if $(filter rtl/%,$(2)),the RTL,$(2)), log $(GLS_DIR)/$(4).log"; \
	start=$$(date +%s); \
	{ timeout $(5) $(GLS_POPPY) sim -DFUNCTIONAL $(GLS_MODELS) $(2) tb/$(1).sv \
		+incdir+$(3) +incdir+tb --top $(1) -nospecify --threads $(GLS_THREADS) --build-threads $(GLS_THREADS) \
		--seed $(GLS_SEED) +seed=$(GLS_SEED) 2>&1; echo "exit $$?"; } \
		| tee -a $(GLS_DIR)/$(4).log | grep --line-buffered -E '^($(6)|ERROR)'; \
	echo "gate-level $(1): $$(( $$(date +%s) - start )) s, simulator $$(tail -1 $(GLS_DIR)/$(4).log)"

# Pass only on the bench's PASS line and a clean exit
gls_passed = tail -1 $(GLS_DIR)/$(1).log | grep -qx 'exit 0' && grep -q '^$(2) PASS' $(GLS_DIR)/$(1).log

# Pass only on a FAIL verdict that names the expected fault
gls_failed = if tail -1 $(GLS_DIR)/$(1).log | grep -qx 'exit 0'; then echo "$(1) passed on a broken netlist"; exit 1; fi; \
	grep -q '^$(2) FAIL' $(GLS_DIR)/$(1).log || { echo "$(1) ended without a verdict"; exit 1; }; \
	grep -q '$(3)' $(GLS_DIR)/$(1).log || { echo "$(1) failed without reporting: $(3)"; exit 1; }

power-cycle:
	@$(call gls_present,$(GLS_CORE_NETLIST) $(GLS_TOP_NETLIST)); \
	$(call gls_log,power_cycle); \
	$(call gls_lists,$(GLS_CORE_NETLIST),$(GLS_TOP_NETLIST),$(GLS_DIR)/final,power_cycle) || exit 1; \
	$(call gls_run,power_cycle_tb,$(GLS_CORE_NETLIST) $(GLS_TOP_NETLIST),$(GLS_DIR)/final,power_cycle,$(GLS_POWER_TIMEOUT),POWER); \
	$(call gls_passed,power_cycle,POWER) || { tail -5 $(GLS_DIR)/power_cycle.log; echo "power cycle FAILED"; exit 1; }; \
	echo "power cycle passed"

power-cycle-broken:
	@$(call gls_present,$(GLS_CORE_NETLIST) $(GLS_TOP_NETLIST)); \
	$(call gls_log,power_cycle_broken); \
	mkdir -p $(GLS_DIR)/clamp_bypassed; \
	$(call gls_step,$(GLS_SCRIPT) bypass-clamp --top $(GLS_TOP_NETLIST) $(GLS_LIST_MODELS) --port m_axis_tvalid \
		--output $(GLS_DIR)/clamp_bypassed/jbig2_cls.v,power_cycle_broken) || exit 1; \
	$(call gls_lists,$(GLS_CORE_NETLIST),$(GLS_DIR)/clamp_bypassed/jbig2_cls.v,$(GLS_DIR)/clamp_bypassed,power_cycle_broken) || exit 1; \
	$(call gls_run,power_cycle_tb,$(GLS_CORE_NETLIST) $(GLS_DIR)/clamp_bypassed/jbig2_cls.v,$(GLS_DIR)/clamp_bypassed,power_cycle_broken,$(GLS_POWER_TIMEOUT),POWER); \
	$(call gls_failed,power_cycle_broken,POWER,output m_axis_tvalid is x while the clamps are set); \
	echo "power cycle failed on the bypassed clamp of m_axis_tvalid, as it must"

reset-x:
	@$(call gls_present,$(GLS_CORE_NETLIST) $(GLS_TOP_NETLIST)); \
	$(call gls_log,reset_x); \
	$(call gls_lists,$(GLS_CORE_NETLIST),$(GLS_TOP_NETLIST),$(GLS_DIR)/final,reset_x) || exit 1; \
	$(call gls_run,reset_x_tb,$(GLS_CORE_NETLIST) $(GLS_TOP_NETLIST),$(GLS_DIR)/final,reset_x,$(GLS_RESET_TIMEOUT),RESET); \
	$(call gls_passed,reset_x,RESET) || { tail -5 $(GLS_DIR)/reset_x.log; echo "reset from x FAILED"; exit 1; }; \
	echo "reset from x passed"

reset-x-broken:
	@$(call gls_present,$(GLS_CORE_NETLIST) $(GLS_TOP_NETLIST)); \
	$(call gls_log,reset_x_broken); \
	mkdir -p $(GLS_DIR)/reset_cut; \
	$(call gls_step,$(GLS_SCRIPT) cut-reset --netlist $(GLS_TOP_NETLIST) $(GLS_LIST_MODELS) --flop u_axil.s_axil_rvalid \
		--output $(GLS_DIR)/reset_cut/jbig2_cls.v,reset_x_broken) || exit 1; \
	$(call gls_lists,$(GLS_CORE_NETLIST),$(GLS_DIR)/reset_cut/jbig2_cls.v,$(GLS_DIR)/reset_cut,reset_x_broken) || exit 1; \
	$(call gls_run,reset_x_tb,$(GLS_CORE_NETLIST) $(GLS_DIR)/reset_cut/jbig2_cls.v,$(GLS_DIR)/reset_cut,reset_x_broken,$(GLS_RESET_TIMEOUT),RESET); \
	$(call gls_failed,reset_x_broken,RESET,control output s_axil_rvalid is x after axil_rst_n alone); \
	echo "reset from x failed on the cut reset of s_axil_rvalid, as it must"

# RTL runs of the benches
# tb/gls_rtl holds lists that stand in for the netlists' and set only the flag registers to x. A run
# takes seconds, so the pages and the benches can be tried here before the gate-level runs.
gls-rtl:
	@$(call gls_log,power_cycle_rtl); \
	$(call gls_run,power_cycle_tb,$(GLS_RTL),tb/gls_rtl,power_cycle_rtl,$(GLS_RTL_TIMEOUT),POWER); \
	$(call gls_passed,power_cycle_rtl,POWER) || { tail -5 $(GLS_DIR)/power_cycle_rtl.log; echo "power cycle on the RTL FAILED"; exit 1; }; \
	$(call gls_log,reset_x_rtl); \
	$(call gls_run,reset_x_tb,$(GLS_RTL),tb/gls_rtl,reset_x_rtl,$(GLS_RTL_TIMEOUT),RESET); \
	$(call gls_passed,reset_x_rtl,RESET) || { tail -5 $(GLS_DIR)/reset_x_rtl.log; echo "reset from x on the RTL FAILED"; exit 1; }; \
	echo "both benches passed on the RTL"

# Copy one RTL file with exactly one line changed and list the RTL with the copy: sed script, file, copy name
gls_rtl_copy = mkdir -p $(GLS_DIR)/$(3) && sed "$(1)" rtl/$(2) > $(GLS_DIR)/$(3)/$(2) && \
	{ test "$$(diff rtl/$(2) $(GLS_DIR)/$(3)/$(2) | grep -c '^>')" -eq 1 || { echo "rtl/$(2): no line for $(3)"; exit 1; }; }
gls_rtl_with = $(filter-out rtl/$(2),$(GLS_RTL)) $(GLS_DIR)/$(1)/$(2)

# Run a bench on an RTL copy that must fail: bench module, tag, sed script, file, copy name, message
gls_rtl_broken = $(call gls_rtl_copy,$(3),$(4),$(5)); \
	$(call gls_log,$(5)); \
	$(call gls_run,$(1),$(call gls_rtl_with,$(5),$(4)),tb/gls_rtl,$(5),$(GLS_RTL_TIMEOUT),$(2)); \
	$(call gls_failed,$(5),$(2),$(6)); \
	echo "$(5): failed as it must"

gls-rtl-broken:
	@$(call gls_rtl_broken,power_cycle_tb,POWER,s/32'h4A420101 :/32'h4A420100 :/,axil_slave.v,rtl_old_id,ID while off: register 0x000 reads 0x4a420100)
	@$(call gls_rtl_broken,power_cycle_tb,POWER,s/|flags\[4:1\] :/|flags[3:1] :/,axil_slave.v,rtl_spill_quiet,IRQ_STATUS after the spill: register 0x024 reads 0x00000002)
	@$(call gls_rtl_broken,power_cycle_tb,POWER,s/flag <= dictionary_fill | /flag <= /,core_regs.v,rtl_full_unset,FLAGS after the fill page: register 0x028 reads 0x00000001)
	@$(call gls_rtl_broken,power_cycle_tb,POWER,s/(flag & ~(full_clear & ~clear_seen))/flag/,core_regs.v,rtl_full_kept,FLAGS after a write of 1 to FULL: register 0x028 reads 0x00000020)
	@$(call gls_rtl_broken,reset_x_tb,RESET,s/flag <= 1'b0;/flag <= flag;/,core_regs.v,rtl_full_unreset,read 0x028: data 000000X0)

.PHONY: power-cycle power-cycle-broken reset-x reset-x-broken gls-rtl gls-rtl-broken

endif
