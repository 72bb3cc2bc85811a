# Hand-off views of jbig2_cls, included by the project Makefile after tools/layout.mk

HANDOFF_DIR := $(BUILD_ROOT)/handoff
HANDOFF_WORK := $(BUILD_ROOT)/handoff_work
HANDOFF_MODES := func standby shift
HANDOFF_CORNERS := slow typ fast
HANDOFF_TIMING_CORNERS := slow fast
HANDOFF_TIMEOUT ?= 600
HANDOFF_LAYPNR = timeout $(HANDOFF_TIMEOUT) $(LAYPNR) -exit -no_splash -threads 4

HANDOFF_SDC_func := constraints/jbig2_cls.sdc
HANDOFF_SDC_standby := constraints/jbig2_cls_standby.sdc
HANDOFF_SDC_shift := constraints/jbig2_cls_shift.sdc
HANDOFF_SDC_INPUTS := $(wildcard constraints/jbig2_cls*.sdc constraints/jbig2_cls*.tcl)

HANDOFF_VIEWS := jbig2_cls.gds jbig2_cls.lef jbig2_cls.v jbig2_cls.upf cls_core.lef cls_core.v \
	$(foreach corner,$(HANDOFF_CORNERS),jbig2_cls_$(corner).lib cls_core_$(corner).lib jbig2_cls_$(corner).spef cls_core_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),jbig2_cls_$(mode)_$(corner).sdc)) jbig2_cls.release
HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))

# Release of the set, which tells views of one layout from another's where the abstract is the same
RELEASE := 1.3

.PHONY: handoff handoff-sdc handoff-sdc-broken handoff-timing handoff-timing-broken handoff-check handoff-check-broken

# Collect the set and clear out any file that is no view of it
handoff: $(HANDOFF_FILES)
	@for file in $(HANDOFF_DIR)/*; do \
		case " $(HANDOFF_VIEWS) " in *" $${file##*/} "*) ;; *) echo "removing $$file, no view of the set"; rm -rf "$$file";; esac; \
	done
	@echo "hand-off views in $(HANDOFF_DIR)"

# Copy a view of the flow into the set: name in the set, file of the flow
define HANDOFF_COPY
$(HANDOFF_DIR)/$(1): $(2)
	@mkdir -p $(HANDOFF_DIR)
	cp $(2) $$@
endef

$(eval $(call HANDOFF_COPY,jbig2_cls.gds,$(BUILD_ROOT)/jbig2_cls/final.gds))
$(eval $(call HANDOFF_COPY,jbig2_cls.lef,$(BUILD_ROOT)/jbig2_cls/jbig2_cls.lef))
$(eval $(call HANDOFF_COPY,jbig2_cls.v,$(BUILD_ROOT)/jbig2_cls/final.v))
$(eval $(call HANDOFF_COPY,jbig2_cls.upf,power/jbig2_cls.upf))
$(eval $(call HANDOFF_COPY,cls_core.lef,$(BUILD_ROOT)/cls_core/cls_core.lef))
$(eval $(call HANDOFF_COPY,cls_core.v,$(BUILD_ROOT)/cls_core/final.v))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call HANDOFF_COPY,jbig2_cls_$(corner).lib,$(BUILD_ROOT)/jbig2_cls/jbig2_cls_$(corner).lib)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call HANDOFF_COPY,cls_core_$(corner).lib,$(BUILD_ROOT)/cls_core/cls_core_$(corner).lib)))

# Name the release, the commit of the checkout and whether the checkout had changes
$(HANDOFF_DIR)/jbig2_cls.release: $(BUILD_ROOT)/jbig2_cls/final.gds $(BUILD_ROOT)/cls_core/final.gds FORCE
	@mkdir -p $(@D)
	@commit=$$(git rev-parse --short=7 HEAD 2>/dev/null) || { echo "no git checkout to name the commit"; exit 1; }; \
		changes=$$(git status --porcelain --untracked-files=no -- . ':!build' | wc -l); \
		{ echo "design jbig2_cls"; echo "release $(RELEASE)"; echo "commit $$commit"; \
		  echo "changed_files $$changes"; echo "register_map_id 0x4A420101"; } > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new
	@cat $@

# Parasitics of a corner: the flow's one extraction, with the corner's capacitance scale in its unit
# The flow writes the extraction unscaled beside each view and times a scaled copy, so the copy in the
# set carries the scale that the flow and sign-off apply.
handoff_scale = $(shell sed -n 's/^ *$(1) *{.*capacitance \([0-9.]*\)}$$/\1/p' layout/common.tcl)
handoff_spef = scale="$(call handoff_scale,$(2))"; \
	test -n "$$scale" || { echo "no capacitance scale of corner $(2) in layout/common.tcl"; exit 1; }; \
	grep -q '^\*C_UNIT 1 PF$$' $(BUILD_ROOT)/$(1)/views_$(2).spef || { echo "views_$(2).spef of $(1) is not in 1 PF"; exit 1; }; \
	sed "1,/^\*C_UNIT/ s/^\*C_UNIT .*/*C_UNIT $$scale PF/" $(BUILD_ROOT)/$(1)/views_$(2).spef > $(3)

$(HANDOFF_DIR)/jbig2_cls_%.spef: $(BUILD_ROOT)/jbig2_cls/jbig2_cls_%.lib layout/common.tcl
	@mkdir -p $(@D)
	@$(call handoff_spef,jbig2_cls,$*,$@)
	@echo "wrote $@ with capacitance scaled by $(call handoff_scale,$*)"

$(HANDOFF_DIR)/cls_core_%.spef: $(BUILD_ROOT)/cls_core/cls_core_%.lib layout/common.tcl
	@mkdir -p $(@D)
	@$(call handoff_spef,cls_core,$*,$@)
	@echo "wrote $@ with capacitance scaled by $(call handoff_scale,$*)"

# Stand-alone SDC of a mode at each corner
# Each port budget counts from the register nearest the mean clock arrival at the corner, as the flow
# and sign-off time it, so that register may differ between corners. The files of one mode must
# otherwise agree: each is compared with the slow corner's with the reference pins left out.
define HANDOFF_SDC
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/jbig2_cls_$(1)_$(corner).sdc) &: $(BUILD_ROOT)/jbig2_cls/final.def \
		$(BUILD_ROOT)/cls_core/cls_core.lef $(foreach corner,$(HANDOFF_CORNERS),$(BUILD_ROOT)/cls_core/cls_core_$(corner).lib) \
		$(HANDOFF_SDC_INPUTS) scripts/handoff_sdc.tcl
	@test -n "$(HANDOFF_SDC_$(1))" || { echo "no SDC of mode $(1)"; exit 1; }
	@mkdir -p $(HANDOFF_WORK)/sdc $(HANDOFF_DIR)
	@for corner in $(HANDOFF_CORNERS); do \
		echo "handoff sdc $(1) $$$$corner"; \
		env MODE=$(1) CORNER=$$$$corner SDC=$(abspath $(HANDOFF_SDC_$(1))) DEF=$(abspath $(BUILD_ROOT)/jbig2_cls/final.def) \
			BLOCK_LEF=$(abspath $(BUILD_ROOT)/cls_core/cls_core.lef) BLOCK_LIB=$(abspath $(BUILD_ROOT)/cls_core)/cls_core_$$$$corner.lib \
			OUTPUT=$(HANDOFF_WORK)/sdc/jbig2_cls_$(1)_$$$$corner.sdc \
			$(HANDOFF_LAYPNR) -log $(HANDOFF_WORK)/sdc/$(1).$$$$corner.log scripts/handoff_sdc.tcl > /dev/null 2>&1 \
			|| { tail -20 $(HANDOFF_WORK)/sdc/$(1).$$$$corner.log; exit 1; }; \
		sed 's/-reference_pin \[get_pins {[^}]*}\]/-reference_pin REGISTER/' $(HANDOFF_WORK)/sdc/jbig2_cls_$(1)_$$$$corner.sdc \
			> $(HANDOFF_WORK)/sdc/jbig2_cls_$(1)_$$$$corner.unpinned; \
		cmp -s $(HANDOFF_WORK)/sdc/jbig2_cls_$(1)_slow.unpinned $(HANDOFF_WORK)/sdc/jbig2_cls_$(1)_$$$$corner.unpinned || { \
			echo "the $(1) constraints written at the $$$$corner corner differ from the slow corner's in more than reference pins"; \
			diff $(HANDOFF_WORK)/sdc/jbig2_cls_$(1)_slow.unpinned $(HANDOFF_WORK)/sdc/jbig2_cls_$(1)_$$$$corner.unpinned | head -10; exit 1; }; \
		grep -o 'reference_pin \[get_pins {[^}]*}\]' $(HANDOFF_WORK)/sdc/jbig2_cls_$(1)_$$$$corner.sdc | sort | uniq -c | sed 's/^/  /'; \
	done
	@for corner in $(HANDOFF_CORNERS); do cp $(HANDOFF_WORK)/sdc/jbig2_cls_$(1)_$$$$corner.sdc $(HANDOFF_DIR)/; done
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call HANDOFF_SDC,$(mode))))

handoff-sdc: $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/jbig2_cls_$(mode)_$(corner).sdc))

# Write the functional constraints with a false path added, which the step must refuse
handoff-sdc-broken: $(BUILD_ROOT)/jbig2_cls/final.def $(BUILD_ROOT)/cls_core/cls_core.lef $(BUILD_ROOT)/cls_core/cls_core_slow.lib \
		$(HANDOFF_SDC_INPUTS) scripts/handoff_sdc.tcl
	@rm -rf $(HANDOFF_WORK)/broken_sdc && mkdir -p $(HANDOFF_WORK)/broken_sdc
	@printf 'source %s\nset_false_path -from [get_ports rst_n]\n' $(abspath $(HANDOFF_SDC_func)) > $(HANDOFF_WORK)/broken_sdc/exception.sdc
	@echo "handoff sdc with a false path"
	@if env MODE=func CORNER=slow SDC=$(abspath $(HANDOFF_WORK)/broken_sdc/exception.sdc) DEF=$(abspath $(BUILD_ROOT)/jbig2_cls/final.def) \
		BLOCK_LEF=$(abspath $(BUILD_ROOT)/cls_core/cls_core.lef) BLOCK_LIB=$(abspath $(BUILD_ROOT)/cls_core/cls_core_slow.lib) \
		OUTPUT=$(HANDOFF_WORK)/broken_sdc/jbig2_cls_func_slow.sdc \
		$(HANDOFF_LAYPNR) -log $(HANDOFF_WORK)/broken_sdc/func.log scripts/handoff_sdc.tcl > /dev/null 2>&1; then \
		echo "the step wrote constraints with an exception that was not reviewed"; exit 1; fi
	@grep '^Error' $(HANDOFF_WORK)/broken_sdc/func.log
	@grep -q '^Error: .*not reviewed: set_false_path' $(HANDOFF_WORK)/broken_sdc/func.log || { echo "it failed for another cause"; exit 1; }
	@echo "the step refused the false path, as it must"

# The flow's own final session of a mode and corner, in a folder of its own: mode, corner
# Its reports give four decimals, so that the hand-off timing can be held to a picosecond.
define HANDOFF_FLOW
$(HANDOFF_WORK)/flow_$(1)/reports/final_$(2).rpt: $(BUILD_ROOT)/jbig2_cls/7_final.odb $(BUILD_ROOT)/jbig2_cls/final.v \
		$(BUILD_ROOT)/cls_core/cls_core_$(2).lib layout/common.tcl layout/jbig2_cls/views.tcl $(HANDOFF_SDC_INPUTS)
	@mkdir -p $(HANDOFF_WORK)/flow_$(1)/reports
	@echo "flow timing $(1) $(2)"
	@printf 'set sta_report_default_digits 4\nsource %s\n' $(abspath layout/jbig2_cls/views.tcl) > $(HANDOFF_WORK)/flow_$(1)/final_$(2).tcl
	@ln -sf $(abspath $(BUILD_ROOT)/jbig2_cls/7_final.odb) $(HANDOFF_WORK)/flow_$(1)/7_final.odb
	@env LEVEL=jbig2_cls BUILD=$(abspath $(HANDOFF_WORK)/flow_$(1)) LAYOUT_DIR=$(abspath layout/jbig2_cls) \
		NETLIST=$(abspath $(BUILD_ROOT)/jbig2_cls/final.v) SDC=$(abspath $(HANDOFF_SDC_$(1))) \
		BLOCK_LEF=$(abspath $(BUILD_ROOT)/cls_core/cls_core.lef) BLOCK_LIB=$(abspath $(BUILD_ROOT)/cls_core/cls_core_slow.lib) \
		CORNER=$(2) TIMING_VIEW=0 \
		$(HANDOFF_LAYPNR) -log $(HANDOFF_WORK)/flow_$(1)/final_$(2).log $(HANDOFF_WORK)/flow_$(1)/final_$(2).tcl > /dev/null 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/flow_$(1)/final_$(2).log; exit 1; }
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_TIMING_CORNERS),$(eval $(call HANDOFF_FLOW,$(mode),$(corner)))))

HANDOFF_REFERENCES := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_TIMING_CORNERS),$(HANDOFF_WORK)/flow_$(mode)/reports/final_$(corner).rpt))
HANDOFF_TIMING_VIEWS := $(addprefix $(HANDOFF_DIR)/,jbig2_cls.v cls_core.lef \
	$(foreach corner,$(HANDOFF_TIMING_CORNERS),cls_core_$(corner).lib jbig2_cls_$(corner).spef $(foreach mode,$(HANDOFF_MODES),jbig2_cls_$(mode)_$(corner).sdc)))

# Time the set of a folder in one mode and corner against the flow: folder, mode, corner, run name
handoff_time = env HANDOFF_DIR=$(abspath $(1)) MODE=$(2) CORNER=$(3) \
	REFERENCE=$(abspath $(HANDOFF_WORK)/flow_$(2)/reports/final_$(3).rpt) REPORT=$(HANDOFF_WORK)/timing/$(4).rpt \
	$(HANDOFF_LAYPNR) -log $(HANDOFF_WORK)/timing/$(4).log scripts/handoff_timing.tcl > /dev/null 2>&1

# Time every mode at the slow and fast corners, and fail on any difference once all have run
handoff-timing: $(HANDOFF_TIMING_VIEWS) $(HANDOFF_REFERENCES) scripts/handoff_timing.tcl
	@mkdir -p $(HANDOFF_WORK)/timing
	@failed=0; for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_TIMING_CORNERS); do \
		$(call handoff_time,$(HANDOFF_DIR),$$mode,$$corner,$$mode.$$corner) || failed=1; \
		grep -E '^(handoff timing|Error|\[ERROR|\[WARNING STA)' $(HANDOFF_WORK)/timing/$$mode.$$corner.log; \
	done; done; \
	if [ $$failed -ne 0 ]; then echo "hand-off timing FAILED"; exit 1; fi; \
	echo "hand-off timing equals the flow's in every mode"

# Time three broken copies of the functional set at the slow corner, each of which must fail for its fault
# One SDC loads an output port that does not exist, one takes a budget from a register that does not
# exist, and one derates late cells by 1.06 against the flow's 1.05.
HANDOFF_FAULTS := port pin derate
handoff-timing-broken: $(HANDOFF_TIMING_VIEWS) $(HANDOFF_WORK)/flow_func/reports/final_slow.rpt scripts/handoff_timing.tcl
	@rm -rf $(HANDOFF_WORK)/broken_timing && mkdir -p $(HANDOFF_WORK)/timing
	@for fault in $(HANDOFF_FAULTS); do \
		mkdir -p $(HANDOFF_WORK)/broken_timing/$$fault; \
		for view in jbig2_cls.v cls_core.lef cls_core_slow.lib jbig2_cls_slow.spef; do \
			ln -s $(abspath $(HANDOFF_DIR))/$$view $(HANDOFF_WORK)/broken_timing/$$fault/$$view; done; \
	done
	@sed 's/^set_load -pin_load \(.*\) \[get_ports {irq}\]$$/set_load -pin_load \1 [get_ports {irq_renamed}]/' \
		$(HANDOFF_DIR)/jbig2_cls_func_slow.sdc > $(HANDOFF_WORK)/broken_timing/port/jbig2_cls_func_slow.sdc
	@sed '0,/reference_pin \[get_pins {\([^}]*\)\/CLK}\]/ s//reference_pin [get_pins {\1_renamed\/CLK}]/' \
		$(HANDOFF_DIR)/jbig2_cls_func_slow.sdc > $(HANDOFF_WORK)/broken_timing/pin/jbig2_cls_func_slow.sdc
	@sed 's/^set_timing_derate -late -cell_delay 1.050000$$/set_timing_derate -late -cell_delay 1.060000/' \
		$(HANDOFF_DIR)/jbig2_cls_func_slow.sdc > $(HANDOFF_WORK)/broken_timing/derate/jbig2_cls_func_slow.sdc
	@failed=0; for fault in $(HANDOFF_FAULTS); do \
		if cmp -s $(HANDOFF_DIR)/jbig2_cls_func_slow.sdc $(HANDOFF_WORK)/broken_timing/$$fault/jbig2_cls_func_slow.sdc; then \
			echo "the SDC with the $$fault fault equals the original"; exit 1; fi; \
		echo "hand-off timing with the $$fault fault"; \
		if $(call handoff_time,$(HANDOFF_WORK)/broken_timing/$$fault,func,slow,broken_$$fault); then \
			echo "hand-off timing passed with the $$fault fault"; failed=1; fi; \
		grep -E '^(handoff timing|Error)' $(HANDOFF_WORK)/timing/broken_$$fault.log; \
	done; \
	grep -q '^Error: .*constraints: .*irq_renamed.* not found' $(HANDOFF_WORK)/timing/broken_port.log || failed=1; \
	grep -q '^Error: .*constraints: .*_renamed/CLK.* not found' $(HANDOFF_WORK)/timing/broken_pin.log || failed=1; \
	grep -q '^handoff timing func slow setup: .*DIFFERENT' $(HANDOFF_WORK)/timing/broken_derate.log || failed=1; \
	if [ $$failed -ne 0 ]; then echo "hand-off timing missed a fault or failed for another cause"; exit 1; fi; \
	echo "hand-off timing failed on every broken copy, as it must"

HANDOFF_CHECK = $(PYTHON_EXE) scripts/check_handoff.py --map $(PLATFORM_DIR)/sg13g2.map \
	--corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES)

handoff-check: $(HANDOFF_FILES) scripts/check_handoff.py
	$(HANDOFF_CHECK) --dir $(HANDOFF_DIR)

# Check a copy of the set with faults in the LEF, the fast Liberty and the release, which must fail on each
# The LEF renames pin irq to irq_n, puts the VDD ports on Metal5 and grows 4 um wider, the Liberty turns
# pwr_req into an input, and the release loses its commit line.
handoff-check-broken: $(HANDOFF_FILES) scripts/check_handoff.py
	@rm -rf $(HANDOFF_WORK)/broken && mkdir -p $(HANDOFF_WORK)/broken
	@for view in $(filter-out jbig2_cls.lef jbig2_cls_fast.lib jbig2_cls.release,$(HANDOFF_VIEWS)); do \
		ln -s $(abspath $(HANDOFF_DIR))/$$view $(HANDOFF_WORK)/broken/$$view; done
	@sed -e 's/^  PIN irq$$/  PIN irq_n/' -e 's/^  END irq$$/  END irq_n/' \
		-e '/^  PIN VDD$$/,/^  END VDD$$/ s/LAYER TopMetal1 ;/LAYER Metal5 ;/' $(HANDOFF_DIR)/jbig2_cls.lef \
		| awk '$$1 == "SIZE" { $$2 += 4 } { print }' > $(HANDOFF_WORK)/broken/jbig2_cls.lef
	@sed '/^    pin("pwr_req") {$$/,/direction/ s/direction : output;/direction : input;/' \
		$(HANDOFF_DIR)/jbig2_cls_fast.lib > $(HANDOFF_WORK)/broken/jbig2_cls_fast.lib
	@sed '/^commit /d' $(HANDOFF_DIR)/jbig2_cls.release > $(HANDOFF_WORK)/broken/jbig2_cls.release
	@for edit in 'PIN irq_n' 'LAYER Metal5'; do grep -q "$$edit" $(HANDOFF_WORK)/broken/jbig2_cls.lef || { echo "the broken LEF lacks '$$edit'"; exit 1; }; done
	@! cmp -s $(HANDOFF_DIR)/jbig2_cls_fast.lib $(HANDOFF_WORK)/broken/jbig2_cls_fast.lib || { echo "the broken Liberty equals the original"; exit 1; }
	@if $(HANDOFF_CHECK) --dir $(HANDOFF_WORK)/broken > $(HANDOFF_WORK)/broken.log 2>&1; then \
		cat $(HANDOFF_WORK)/broken.log; echo "the check passed a broken set"; exit 1; fi
	@grep -E 'FAIL|FAILED' $(HANDOFF_WORK)/broken.log
	@for fault in 'pin irq_n is missing from the netlist' 'has pin irq, which the LEF lacks' \
		'pin pwr_req is output in the LEF and input in the fast Liberty' 'no label VDD on Metal5' 'GDS: jbig2_cls spans' \
		'jbig2_cls.release: no commit'; do \
		grep -q "$$fault" $(HANDOFF_WORK)/broken.log || { echo "the check missed the fault '$$fault'"; exit 1; }; done
	@echo "the hand-off check failed on every fault of the broken set, as it must"
