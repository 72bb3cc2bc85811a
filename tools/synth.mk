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

# Synthesize a level at a revision into a folder: level, folder, revision
define SYNTH_LEVEL
# Fingerprint the inputs by content, so that a new date alone starts nothing
$(2)/synth.inputs: FORCE
	@mkdir -p $(2)
	@{ echo NUM_LANES=$(NUM_LANES) REVISION=$(3); sha256sum $(RTL_$(1)) $(SDC_FILES_$(1)) tools/synth.tcl; } > $$@.new
	@cmp -s $$@.new $$@ || mv $$@.new $$@
	@rm -f $$@.new

$(2)/synth.v $(2)/synth_cells.txt $(2)/stages/ladder.txt &: $(2)/synth.inputs
	@echo "synthesizing $(1) with NUM_LANES=$(NUM_LANES) at revision $(3)"
	timeout $(SYNTH_TIMEOUT) $(GATESYN) tools/synth.tcl $(1) $(2) $(NUM_LANES) $(3) $(RTL_$(1)) \
		> $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(2)/synth.log
	@cat $(2)/synth_cells.txt
endef

# The RTL's current revision, from which both levels are laid out anew
REVISION := 1

$(foreach level,cls_core jbig2_cls,$(eval $(call SYNTH_LEVEL,$(level),build/$(level),$(REVISION))))

synth-cls_core: build/cls_core/synth.v
synth-jbig2_cls: build/jbig2_cls/synth.v

include tools/eqcheck.mk
