# Synthesis rules, included by the project Makefile

GATESYN ?= gatesyn
SYNTH_TIMEOUT ?= 1800
NUM_LANES ?= 16

TOP_ONLY_RTL := $(addprefix rtl/,jbig2_cls.v axil_slave.v power_sequencer.v isolation_clamp.v reset_sync_port.v)
CORE_RTL := $(filter-out $(TOP_ONLY_RTL),$(wildcard rtl/*.v))
TOP_RTL := $(TOP_ONLY_RTL) rtl/clock_gate.v rtl/sync_2ff.v rtl/cls_core.v

SDC_FILES_cls_core := constraints/cls_core.sdc constraints/cls_core_ports.tcl
SDC_FILES_jbig2_cls := constraints/jbig2_cls.sdc constraints/jbig2_cls_ports.tcl
RTL_cls_core := $(CORE_RTL)
RTL_jbig2_cls := $(TOP_RTL)

.PHONY: synth synth-cls_core synth-jbig2_cls FORCE

synth: synth-cls_core synth-jbig2_cls

define SYNTH_LEVEL
# Fingerprint the inputs by content, so that a new date alone starts nothing
build/$(1)/synth.inputs: FORCE
	@mkdir -p build/$(1)
	@{ echo NUM_LANES=$(NUM_LANES); sha256sum $(RTL_$(1)) $(SDC_FILES_$(1)) tools/synth.tcl; } > $$@.new
	@cmp -s $$@.new $$@ || mv $$@.new $$@
	@rm -f $$@.new

build/$(1)/synth.v build/$(1)/synth_cells.txt build/$(1)/stages/ladder.txt &: build/$(1)/synth.inputs
	@echo "synthesizing $(1) with NUM_LANES=$(NUM_LANES)"
	timeout $(SYNTH_TIMEOUT) $(GATESYN) tools/synth.tcl $(1) build/$(1) $(NUM_LANES) $(RTL_$(1)) \
		> build/$(1)/synth.log 2>&1 || { tail -20 build/$(1)/synth.log; exit 1; }
	@grep -h "FLOW-040" build/$(1)/synth.log
	@cat build/$(1)/synth_cells.txt

synth-$(1): build/$(1)/synth.v
endef

$(foreach level,cls_core jbig2_cls,$(eval $(call SYNTH_LEVEL,$(level))))

include tools/eqcheck.mk
