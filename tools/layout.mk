# Layout stages with laypnr
#
#   make -f tools/layout.mk layout-cls_core      floorplan to placement of the block, its check and picture
#   make -f tools/layout.mk abstract-cls_core    LEF and Liberty of the placed block for the top
#   make -f tools/layout.mk layout-jbig2_cls     the top, with the block as a hard macro
#
# NETLIST_<level> and SDC_<level> point a level at another netlist or SDC, and BUILD_ROOT
# moves the results elsewhere.

LAYPNR ?= laypnr
BUILD_ROOT ?= build
OPENROAD ?= openroad
PYTHON_EXE ?= python3
LAYOUT_TIMEOUT ?= 3600

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
export SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram


NETLIST_cls_core ?= build/cls_core/synth.v
NETLIST_jbig2_cls ?= build/jbig2_cls/synth.v
SDC_cls_core ?= constraints/cls_core.sdc
SDC_jbig2_cls ?= constraints/jbig2_cls.sdc

BLOCK_VIEWS := $(BUILD_ROOT)/cls_core/cls_core.lef $(BUILD_ROOT)/cls_core/cls_core.lib
EXTRA_cls_core :=
EXTRA_jbig2_cls := BLOCK_LEF=$(abspath $(BUILD_ROOT)/cls_core/cls_core.lef) BLOCK_LIB=$(abspath $(BUILD_ROOT)/cls_core/cls_core.lib)
DEPS_jbig2_cls := $(BLOCK_VIEWS)

# Run one laypnr stage: level, script, log name
run_stage = mkdir -p $(BUILD_ROOT)/$(1)/logs && \
	env LEVEL=$(1) BUILD=$(abspath $(BUILD_ROOT)/$(1)) LAYOUT_DIR=$(abspath layout/$(1)) \
	NETLIST=$(abspath $(NETLIST_$(1))) SDC=$(abspath $(SDC_$(1))) $(EXTRA_$(1)) \
	timeout $(LAYOUT_TIMEOUT) $(LAYPNR) -exit -no_splash -threads 4 \
	-log $(BUILD_ROOT)/$(1)/logs/$(3).log layout/$(1)/$(2).tcl

define LAYOUT_LEVEL
$(BUILD_ROOT)/$(1)/1_floorplan.odb: $(NETLIST_$(1)) $(SDC_$(1)) $(DEPS_$(1)) layout/common.tcl layout/$(1)/settings.tcl layout/$(1)/floorplan.tcl
	$$(call run_stage,$(1),floorplan,1_floorplan)

$(BUILD_ROOT)/$(1)/2_pdn.odb: $(BUILD_ROOT)/$(1)/1_floorplan.odb layout/$(1)/pdn.tcl
	$$(call run_stage,$(1),pdn,2_pdn)

$(BUILD_ROOT)/$(1)/3_scan.odb: $(BUILD_ROOT)/$(1)/2_pdn.odb layout/$(1)/scan.tcl
	$$(call run_stage,$(1),scan,3_scan)

$(BUILD_ROOT)/$(1)/4_place.odb $(BUILD_ROOT)/$(1)/4_place.def &: $(BUILD_ROOT)/$(1)/3_scan.odb layout/$(1)/place.tcl
	$$(call run_stage,$(1),place,4_place)
	grep -E -A12 'GRT-0096|GRT-9010|GRT-9011|GRT-9012' $(BUILD_ROOT)/$(1)/logs/4_place.log > $(BUILD_ROOT)/$(1)/reports/global_route.rpt || true

$(BUILD_ROOT)/$(1)/reports/check_floorplan.txt: $(BUILD_ROOT)/$(1)/4_place.def scripts/check_floorplan.py layout/$(1)/settings.tcl
	$(PYTHON_EXE) scripts/check_floorplan.py --level $(1) --def $(BUILD_ROOT)/$(1)/4_place.def \
		--settings layout/$(1)/settings.tcl --platform $(PLATFORM_DIR) --sram $(SRAM_DIR) \
		$(if $(filter jbig2_cls,$(1)),--block-lef $(BUILD_ROOT)/cls_core/cls_core.lef) \
		--report $$@

floorplan-$(1): $(BUILD_ROOT)/$(1)/1_floorplan.odb
pdn-$(1): $(BUILD_ROOT)/$(1)/2_pdn.odb
scan-$(1): $(BUILD_ROOT)/$(1)/3_scan.odb
place-$(1): $(BUILD_ROOT)/$(1)/4_place.odb
check-$(1): $(BUILD_ROOT)/$(1)/reports/check_floorplan.txt
layout-$(1): check-$(1)
.PHONY: floorplan-$(1) pdn-$(1) scan-$(1) place-$(1) check-$(1) layout-$(1)
endef

$(foreach level,cls_core jbig2_cls,$(eval $(call LAYOUT_LEVEL,$(level))))

# Block views for the top
$(BLOCK_VIEWS) &: $(BUILD_ROOT)/cls_core/4_place.odb layout/cls_core/abstract.tcl
	$(call run_stage,cls_core,abstract,5_abstract)
abstract-cls_core: $(BLOCK_VIEWS)

# Picture of the placed block
$(BUILD_ROOT)/cls_core/layout.png: $(BUILD_ROOT)/cls_core/4_place.def scripts/layout_picture.tcl
	env DEF=$(abspath $<) PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
		timeout 600 $(OPENROAD) -exit -no_splash scripts/layout_picture.tcl > $(BUILD_ROOT)/cls_core/logs/picture.log 2>&1
picture-cls_core: $(BUILD_ROOT)/cls_core/layout.png
layout-cls_core: picture-cls_core

.PHONY: abstract-cls_core picture-cls_core
