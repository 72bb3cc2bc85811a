# Layout stages with laypnr
#
#   make -f tools/layout.mk layout-cls_core      floorplan to placement of the block, its check and picture
#   make -f tools/layout.mk eco-cls_core         the change list of layout/cls_core/eco.changes on the routed block
#   make -f tools/layout.mk final-cls_core       clock tree, routing, ECO, fill, final DEF, netlist and GDS
#   make -f tools/layout.mk timing-cls_core      slow and fast timing of the final block, extracted
#   make -f tools/layout.mk abstract-cls_core    LEF and Liberty per corner of the routed block for the top
#   make -f tools/layout.mk layout-jbig2_cls     the top, with the block as a hard macro
#   make -f tools/layout.mk final-jbig2_cls      the top through to GDS
#   make -f tools/layout.mk abstract-jbig2_cls   LEF and Liberty per corner of the routed top for the chip
#
# NETLIST_<level>, SDC_<level> and ECO_CHANGES_<level> point a level at another netlist, SDC or
# change list, and BUILD_ROOT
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
ECO_CHANGES_cls_core ?= layout/cls_core/eco.changes
ECO_CHANGES_jbig2_cls ?= layout/jbig2_cls/eco.changes

CORNERS := slow typ fast
BLOCK_LIBS := $(foreach corner,$(CORNERS),$(BUILD_ROOT)/cls_core/cls_core_$(corner).lib)
BLOCK_VIEWS := $(BUILD_ROOT)/cls_core/cls_core.lef $(BLOCK_LIBS)
EXTRA_cls_core :=
EXTRA_jbig2_cls := BLOCK_LEF=$(abspath $(BUILD_ROOT)/cls_core/cls_core.lef) BLOCK_LIB=$(abspath $(BUILD_ROOT)/cls_core/cls_core_slow.lib)
DEPS_jbig2_cls := $(BLOCK_VIEWS)

# Cells that the GDS merge takes from other layouts
# The DEF reader looks for relative LEF paths beside the DEF, so they are made absolute.
MERGE_cls_core :=
MERGE_jbig2_cls := --lef $(abspath $(BUILD_ROOT)/cls_core/cls_core.lef) --gds $(BUILD_ROOT)/cls_core/final.gds
GDS_DEPS_jbig2_cls := $(BUILD_ROOT)/cls_core/final.gds
GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# Run one laypnr stage: level, script, log name, more variables
run_stage = mkdir -p $(BUILD_ROOT)/$(1)/logs && \
	env LEVEL=$(1) BUILD=$(abspath $(BUILD_ROOT)/$(1)) LAYOUT_DIR=$(abspath layout/$(1)) \
	NETLIST=$(abspath $(NETLIST_$(1))) SDC=$(abspath $(SDC_$(1))) $(EXTRA_$(1)) $(4) \
	timeout $(LAYOUT_TIMEOUT) $(LAYPNR) -exit -no_splash -threads 4 \
	-log $(BUILD_ROOT)/$(1)/logs/$(3).log layout/$(1)/$(2).tcl

# Stream a level's final DEF with the cells' and memories' layouts: level
merge_gds = macros=$$(grep -o 'RM_IHPSG13_[A-Za-z0-9_]*' $(NETLIST_$(1)) | sort -u); \
	$(PYTHON_EXE) scripts/merge_gds.py --def $(BUILD_ROOT)/$(1)/final.def --top $(1) \
	--map $(PLATFORM_DIR)/sg13g2.map --allow-empty '$(GDS_ALLOW_EMPTY)' \
	--lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$$(for macro in $$macros; do echo --lef $(SRAM_DIR)/lef/$$macro.lef --gds $(SRAM_DIR)/gds/$$macro.gds; done) \
	$(MERGE_$(1)) --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
	--out $(BUILD_ROOT)/$(1)/final.gds > $(BUILD_ROOT)/$(1)/logs/merge_gds.log 2>&1

define LAYOUT_LEVEL
$(BUILD_ROOT)/$(1)/1_floorplan.odb: $(NETLIST_$(1)) $(SDC_$(1)) $(DEPS_$(1)) layout/common.tcl layout/$(1)/settings.tcl layout/$(1)/floorplan.tcl
	$$(call run_stage,$(1),floorplan,1_floorplan)

$(BUILD_ROOT)/$(1)/2_pdn.odb: $(BUILD_ROOT)/$(1)/1_floorplan.odb layout/$(1)/pdn.tcl
	$$(call run_stage,$(1),pdn,2_pdn)

$(BUILD_ROOT)/$(1)/3_scan.odb: $(BUILD_ROOT)/$(1)/2_pdn.odb layout/$(1)/scan.tcl
	$$(call run_stage,$(1),scan,3_scan)

$(BUILD_ROOT)/$(1)/4_place.odb $(BUILD_ROOT)/$(1)/4_place.def &: $(BUILD_ROOT)/$(1)/3_scan.odb layout/$(1)/place.tcl layout/spares.tcl
	$$(call run_stage,$(1),place,4_place)
	grep -E -A12 'GRT-0096|GRT-9010|GRT-9011|GRT-9012' $(BUILD_ROOT)/$(1)/logs/4_place.log > $(BUILD_ROOT)/$(1)/reports/global_route.rpt || true

$(BUILD_ROOT)/$(1)/reports/check_floorplan.txt: $(BUILD_ROOT)/$(1)/4_place.def scripts/check_floorplan.py layout/$(1)/settings.tcl
	$(PYTHON_EXE) scripts/check_floorplan.py --level $(1) --def $(BUILD_ROOT)/$(1)/4_place.def \
		--settings layout/$(1)/settings.tcl --platform $(PLATFORM_DIR) --sram $(SRAM_DIR) \
		$(if $(filter jbig2_cls,$(1)),--block-lef $(BUILD_ROOT)/cls_core/cls_core.lef) \
		--report $$@

$(BUILD_ROOT)/$(1)/5_cts.odb: $(BUILD_ROOT)/$(1)/4_place.odb layout/$(1)/cts.tcl
	$$(call run_stage,$(1),cts,5_cts)

# Detailed routing takes 8 threads of its own and stops itself after an hour
$(BUILD_ROOT)/$(1)/6_route.odb: private LAYOUT_TIMEOUT = 7200
$(BUILD_ROOT)/$(1)/6_route.odb $(BUILD_ROOT)/$(1)/6_route.def &: $(BUILD_ROOT)/$(1)/5_cts.odb layout/$(1)/route.tcl
	$$(call run_stage,$(1),route,6_route)

# ECO on the routed database from the level's change list; an empty list passes it unchanged
$(BUILD_ROOT)/$(1)/6_eco.odb: private LAYOUT_TIMEOUT = 7200
$(BUILD_ROOT)/$(1)/6_eco.odb: $(BUILD_ROOT)/$(1)/6_route.odb layout/$(1)/eco.tcl layout/eco_stage.tcl $(ECO_CHANGES_$(1))
	$$(call run_stage,$(1),eco,6_eco,ECO_CHANGES=$(abspath $(ECO_CHANGES_$(1))))

$(BUILD_ROOT)/$(1)/7_final.odb $(BUILD_ROOT)/$(1)/final.def $(BUILD_ROOT)/$(1)/final.v &: $(BUILD_ROOT)/$(1)/6_eco.odb layout/$(1)/finish.tcl
	$$(call run_stage,$(1),finish,7_final)

$(BUILD_ROOT)/$(1)/final.gds: $(BUILD_ROOT)/$(1)/final.def scripts/merge_gds.py $(GDS_DEPS_$(1))
	$$(call merge_gds,$(1))

$(BUILD_ROOT)/$(1)/reports/final_%.rpt: $(BUILD_ROOT)/$(1)/7_final.odb layout/$(1)/views.tcl
	$$(call run_stage,$(1),views,final_$$*,CORNER=$$* TIMING_VIEW=0)

floorplan-$(1): $(BUILD_ROOT)/$(1)/1_floorplan.odb
pdn-$(1): $(BUILD_ROOT)/$(1)/2_pdn.odb
scan-$(1): $(BUILD_ROOT)/$(1)/3_scan.odb
place-$(1): $(BUILD_ROOT)/$(1)/4_place.odb
check-$(1): $(BUILD_ROOT)/$(1)/reports/check_floorplan.txt
layout-$(1): check-$(1)
cts-$(1): $(BUILD_ROOT)/$(1)/5_cts.odb
route-$(1): $(BUILD_ROOT)/$(1)/6_route.odb
eco-$(1): $(BUILD_ROOT)/$(1)/6_eco.odb
final-$(1): $(BUILD_ROOT)/$(1)/final.gds
timing-$(1): $(BUILD_ROOT)/$(1)/reports/final_slow.rpt $(BUILD_ROOT)/$(1)/reports/final_fast.rpt
.PHONY: floorplan-$(1) pdn-$(1) scan-$(1) place-$(1) check-$(1) layout-$(1) cts-$(1) route-$(1) eco-$(1) final-$(1) timing-$(1)
endef

$(foreach level,cls_core jbig2_cls,$(eval $(call LAYOUT_LEVEL,$(level))))

# Block views for the top, each corner in a session of its own
# The LEF comes with the slow view.
$(BUILD_ROOT)/cls_core/cls_core.lef: $(BUILD_ROOT)/cls_core/cls_core_slow.lib
$(BUILD_ROOT)/cls_core/cls_core_%.lib: $(BUILD_ROOT)/cls_core/7_final.odb layout/cls_core/views.tcl
	$(call run_stage,cls_core,views,views_$*,CORNER=$* TIMING_VIEW=1)
abstract-cls_core: $(BLOCK_VIEWS)

# Views of the top for the chip, each corner in a session of its own
TOP_VIEWS := $(BUILD_ROOT)/jbig2_cls/jbig2_cls.lef $(foreach corner,$(CORNERS),$(BUILD_ROOT)/jbig2_cls/jbig2_cls_$(corner).lib)
$(BUILD_ROOT)/jbig2_cls/jbig2_cls.lef: $(BUILD_ROOT)/jbig2_cls/jbig2_cls_slow.lib
$(BUILD_ROOT)/jbig2_cls/jbig2_cls_%.lib: $(BUILD_ROOT)/jbig2_cls/7_final.odb layout/jbig2_cls/views.tcl
	$(call run_stage,jbig2_cls,views,views_$*,CORNER=$* TIMING_VIEW=1)
abstract-jbig2_cls: $(TOP_VIEWS)

# Picture of the placed block
$(BUILD_ROOT)/cls_core/layout.png: $(BUILD_ROOT)/cls_core/4_place.def scripts/layout_picture.tcl
	env DEF=$(abspath $<) PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
		timeout 600 $(OPENROAD) -exit -no_splash scripts/layout_picture.tcl > $(BUILD_ROOT)/cls_core/logs/picture.log 2>&1
picture-cls_core: $(BUILD_ROOT)/cls_core/layout.png

# Picture of the routed block, with its signal and clock wires
$(BUILD_ROOT)/cls_core/final.png: $(BUILD_ROOT)/cls_core/final.def scripts/layout_picture.tcl
	env DEF=$(abspath $<) PNG=$(abspath $@) ROUTED=1 QT_QPA_PLATFORM=offscreen \
		timeout 1200 $(OPENROAD) -exit -no_splash scripts/layout_picture.tcl > $(BUILD_ROOT)/cls_core/logs/final_picture.log 2>&1
picture-final-cls_core: $(BUILD_ROOT)/cls_core/final.png
layout-cls_core: picture-cls_core

.PHONY: abstract-cls_core abstract-jbig2_cls picture-cls_core picture-final-cls_core

# Read the power intent into the router with the final top netlist and write it back
# The broken variant misspells one command in a copy, which must not be kept.
upf_readback = mkdir -p $(BUILD_ROOT)/upf && \
	env UPF=$(abspath $(1)) OUT=$(abspath $(BUILD_ROOT)/upf/$(2).upf) NETLIST=$(abspath $(BUILD_ROOT)/jbig2_cls/final.v) \
	BLOCK_LEF=$(abspath $(BUILD_ROOT)/cls_core/cls_core.lef) BLOCK_LIB=$(abspath $(BUILD_ROOT)/cls_core/cls_core_slow.lib) \
	timeout 600 $(LAYPNR) -exit -no_splash -threads 1 -log $(BUILD_ROOT)/upf/$(2).log scripts/upf_readback.tcl > /dev/null 2>&1

upf-readback: $(BUILD_ROOT)/jbig2_cls/final.v $(BLOCK_VIEWS) scripts/upf_readback.tcl power/jbig2_cls.upf
	@$(call upf_readback,power/jbig2_cls.upf,readback) || { grep -E 'NOT KEPT|UPF READBACK|rror' $(BUILD_ROOT)/upf/readback.log; exit 1; }
	@grep -E 'commands,|UPF READBACK' $(BUILD_ROOT)/upf/readback.log

upf-readback-broken: $(BUILD_ROOT)/jbig2_cls/final.v $(BLOCK_VIEWS) scripts/upf_readback.tcl power/jbig2_cls.upf
	@mkdir -p $(BUILD_ROOT)/upf
	@sed 's/^add_pst_state OFF/add_pst_stat OFF/' power/jbig2_cls.upf > $(BUILD_ROOT)/upf/broken_source.upf
	@if $(call upf_readback,$(BUILD_ROOT)/upf/broken_source.upf,broken); then echo "read-back passed on a broken UPF"; exit 1; fi
	@grep -E 'NOT KEPT|UPF READBACK' $(BUILD_ROOT)/upf/broken.log
	@echo "read-back failed on the broken UPF, as it must"

.PHONY: upf-readback upf-readback-broken
