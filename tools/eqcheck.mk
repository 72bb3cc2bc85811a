# Equivalence checks with eqcheck

ifndef EQCHECK_RULES
EQCHECK_RULES := 1

EQCHECK ?= eqcheck
GATESYN ?= gatesyn
EQUIV_TIMEOUT_cls_core ?= 2100
EQUIV_TIMEOUT_jbig2_cls ?= 900

# Libraries and black boxes of each reference
ref_lib_dir := $(realpath $(PDK_ROOT))/ihp-sg13g2/libs.ref
REF_LIBS := --lib $(ref_lib_dir)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach size,512x64 256x64 512x32,--lib $(ref_lib_dir)/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)
REF_BOXES_cls_core :=
REF_BOXES_jbig2_cls := --blackbox cls_core

# Layout netlist of each level, the synthesized one until placement has written its own
LAYOUT_NETLIST_cls_core ?= $(firstword $(wildcard build/cls_core/final.v build/cls_core/4_place.v) build/cls_core/synth.v)
LAYOUT_NETLIST_jbig2_cls ?= $(firstword $(wildcard build/jbig2_cls/final.v build/jbig2_cls/4_place.v) build/jbig2_cls/synth.v)

# Turn an output of a top module into a wire: module, port
remove_output = perl -0777 -pe 's{^(module\s+$(1)\s*\()(.*?)(\);)}{$$1 . join(",", grep { !/^\s*$(2)\s*$$/ } split(/,/, $$2)) . $$3}mse; \
	s{^(\s*)output(\s*\[[^\]]*\])?\s+$(2)\s*;}{$${1}wire$$2 $(2);}m'

.PHONY: equiv

equiv: equiv-cls_core equiv-jbig2_cls

define EQUIV_LEVEL
# Write the reference when the RTL or NUM_LANES change
build/$(1)/equiv/ref.v: build/$(1)/synth.inputs
	@mkdir -p build/$(1)/equiv
	@echo "writing the reference of $(1)"
	$(GATESYN) ref --top $(1) -G NUM_LANES=$(NUM_LANES) $(REF_LIBS) $(REF_BOXES_$(1)) --remove-port scan_out \
		--findings $$@.findings --threads 4 -o $$@ $(RTL_$(1)) > $$@.log 2>&1 || { cat $$@.log; exit 1; }

equiv-$(1): equiv-synth-$(1) equiv-layout-$(1)
.PHONY: equiv-$(1)
endef

# Check one netlist in a folder of its own: level, name, netlist
# eqcheck refuses paths through the build link and inputs in its working folder,
# so it runs in the real folder with a copy of every input one level below.
define EQUIV_JOB
equiv-$(2)-$(1): build/$(1)/equiv/ref.v build/$(1)/synth.v
	@test -f $(3) || { echo "$(3) is missing"; exit 1; }
	@echo "eqcheck: $(1) $(3) against the RTL"
	@status=1; start=$$$$(date +%s); work=$$$$(realpath -m build/$(1)/equiv/$(2)) && rm -rf $$$$work && mkdir -p $$$$work/in && \
	cp build/$(1)/equiv/ref.v build/$(1)/equiv/ref.v.boxes $$$$work/in/ && \
	cp -r build/$(1)/stages $$$$work/in/stages && \
	$$(call remove_output,$(1),scan_out) $(3) > $$$$work/in/netlist.v && \
	sed 's|@PDK_ROOT@|$(realpath $(PDK_ROOT))|' tools/eqcheck/$(1).yaml > $$$$work/job.yaml && \
	cd $$$$work && \
	{ timeout $(EQUIV_TIMEOUT_$(1)) $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$$$?; } ; \
	grep -h "Verdict" $$$$work/eqcheck.out || tail -5 $$$$work/eqcheck.out; \
	echo "eqcheck: $(1) $(2) exit $$$$status after $$$$(( $$$$(date +%s) - start )) s"; \
	exit $$$$status

.PHONY: equiv-$(2)-$(1)
endef

$(foreach level,cls_core jbig2_cls,$(eval $(call EQUIV_LEVEL,$(level))))
$(foreach level,cls_core jbig2_cls,$(eval $(call EQUIV_JOB,$(level),synth,build/$(level)/synth.v)))
$(foreach level,cls_core jbig2_cls,$(eval $(call EQUIV_JOB,$(level),layout,$(LAYOUT_NETLIST_$(level)))))

# Run one check at a time, since each takes four threads
.NOTPARALLEL: equiv equiv-cls_core equiv-jbig2_cls

endif
