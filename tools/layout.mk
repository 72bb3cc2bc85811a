# Layout stages with laypnr
#
# Each level is laid out from its synthesized netlist through every stage into $(BUILD_ROOT), and
# the top takes the core's views from there.
#
#   make layout-cls_core       floorplan to placement of the block, its check and picture
#   make eco-cls_core          the timing change list (layout/cls_core/eco.changes) on the routed block
#   make final-cls_core        the block through to its final GDS
#   make timing-cls_core       slow and fast timing of the final block, extracted
#   make abstract-cls_core     LEF and Liberty per corner of the final block for the top
#   make layout-jbig2_cls      the top, with the block as a hard macro; final-, timing- and
#                              abstract-jbig2_cls as for the block
#
# NETLIST_<level>, SDC_<level> and ECO_CHANGES_<level> point a level at another netlist, SDC or
# change list, and BUILD_ROOT moves the results elsewhere.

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

# Metal-only change lists of the revision stage (layout/LEVEL/revision.tcl) and the spare check
REVISION_CHANGES_cls_core ?= layout/cls_core/eco-2.changes
REVISION_CHANGES_jbig2_cls ?= layout/jbig2_cls/eco-2.changes

CORNERS := slow typ fast
block_views = $(1)/cls_core/cls_core.lef $(foreach corner,$(CORNERS),$(1)/cls_core/cls_core_$(corner).lib)
BLOCK_LIBS := $(foreach corner,$(CORNERS),$(BUILD_ROOT)/cls_core/cls_core_$(corner).lib)
BLOCK_VIEWS := $(call block_views,$(BUILD_ROOT))

# Settings of a level that follow the folder of the layout: folder
EXTRA_cls_core =
EXTRA_jbig2_cls = BLOCK_LEF=$(abspath $(1)/cls_core/cls_core.lef) BLOCK_LIB=$(abspath $(1)/cls_core/cls_core_slow.lib)
DEPS_cls_core =
DEPS_jbig2_cls = $(call block_views,$(1))

# Cells that the GDS merge takes from other layouts: folder
# The DEF reader looks for relative LEF paths beside the DEF, so they are made absolute.
MERGE_cls_core =
MERGE_jbig2_cls = --lef $(abspath $(1)/cls_core/cls_core.lef) --gds $(1)/cls_core/final.gds
GDS_DEPS_cls_core =
GDS_DEPS_jbig2_cls = $(1)/cls_core/final.gds
GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# Run one laypnr stage: folder, level, script, log name, more variables
run_stage = mkdir -p $(1)/$(2)/logs && \
	env LEVEL=$(2) BUILD=$(abspath $(1)/$(2)) LAYOUT_DIR=$(abspath layout/$(2)) \
	NETLIST=$(abspath $(NETLIST_$(2))) SDC=$(abspath $(SDC_$(2))) $(call EXTRA_$(2),$(1)) $(5) \
	timeout $(LAYOUT_TIMEOUT) $(LAYPNR) -exit -no_splash -threads 4 \
	-log $(1)/$(2)/logs/$(4).log layout/$(2)/$(3).tcl

# Stream a level's final DEF with the cells' and memories' layouts: folder, level
merge_gds = macros=$$(grep -o 'RM_IHPSG13_[A-Za-z0-9_]*' $(NETLIST_$(2)) | sort -u); \
	$(PYTHON_EXE) scripts/merge_gds.py --def $(1)/$(2)/final.def --top $(2) \
	--map $(PLATFORM_DIR)/sg13g2.map --allow-empty '$(GDS_ALLOW_EMPTY)' \
	--lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$$(for macro in $$macros; do echo --lef $(SRAM_DIR)/lef/$$macro.lef --gds $(SRAM_DIR)/gds/$$macro.gds; done) \
	$(call MERGE_$(2),$(1)) --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
	--out $(1)/$(2)/final.gds > $(1)/$(2)/logs/merge_gds.log 2>&1

# Stages of a level, from the netlist to its final files: level, folder
define LAYOUT_LEVEL
$(2)/$(1)/1_floorplan.odb: $(NETLIST_$(1)) $(SDC_$(1)) $(call DEPS_$(1),$(2)) layout/common.tcl layout/$(1)/settings.tcl layout/$(1)/floorplan.tcl
	$$(call run_stage,$(2),$(1),floorplan,1_floorplan)

$(2)/$(1)/2_pdn.odb: $(2)/$(1)/1_floorplan.odb layout/$(1)/pdn.tcl
	$$(call run_stage,$(2),$(1),pdn,2_pdn)

$(2)/$(1)/3_scan.odb: $(2)/$(1)/2_pdn.odb layout/$(1)/scan.tcl
	$$(call run_stage,$(2),$(1),scan,3_scan)

$(2)/$(1)/4_place.odb $(2)/$(1)/4_place.def &: $(2)/$(1)/3_scan.odb layout/$(1)/place.tcl layout/spares.tcl
	$$(call run_stage,$(2),$(1),place,4_place)
	grep -E -A12 'GRT-0096|GRT-9010|GRT-9011|GRT-9012' $(2)/$(1)/logs/4_place.log > $(2)/$(1)/reports/global_route.rpt || true

$(2)/$(1)/reports/check_floorplan.txt: $(2)/$(1)/4_place.def scripts/check_floorplan.py layout/$(1)/settings.tcl
	$(PYTHON_EXE) scripts/check_floorplan.py --level $(1) --def $(2)/$(1)/4_place.def \
		--settings layout/$(1)/settings.tcl --platform $(PLATFORM_DIR) --sram $(SRAM_DIR) \
		$(if $(filter jbig2_cls,$(1)),--block-lef $(2)/cls_core/cls_core.lef) \
		--report $$@

$(2)/$(1)/5_cts.odb: $(2)/$(1)/4_place.odb layout/$(1)/cts.tcl
	$$(call run_stage,$(2),$(1),cts,5_cts)

# Detailed routing takes 8 threads of its own and stops itself after an hour
$(2)/$(1)/6_route.odb: private LAYOUT_TIMEOUT = 7200
$(2)/$(1)/6_route.odb $(2)/$(1)/6_route.def &: $(2)/$(1)/5_cts.odb layout/$(1)/route.tcl
	$$(call run_stage,$(2),$(1),route,6_route)

# ECO on the routed database from the level's change list; an empty list passes it unchanged
$(2)/$(1)/6_eco.odb: private LAYOUT_TIMEOUT = 7200
$(2)/$(1)/6_eco.odb: $(2)/$(1)/6_route.odb layout/$(1)/eco.tcl layout/eco_stage.tcl $(ECO_CHANGES_$(1))
	$$(call run_stage,$(2),$(1),eco,6_eco,ECO_CHANGES=$(abspath $(ECO_CHANGES_$(1))))

$(2)/$(1)/7_final.odb $(2)/$(1)/final.def $(2)/$(1)/final.v &: $(2)/$(1)/6_eco.odb layout/$(1)/finish.tcl
	$$(call run_stage,$(2),$(1),finish,7_final)

$(2)/$(1)/final.gds: $(2)/$(1)/final.def scripts/merge_gds.py $(call GDS_DEPS_$(1),$(2))
	$$(call merge_gds,$(2),$(1))

floorplan-$(1): $(2)/$(1)/1_floorplan.odb
pdn-$(1): $(2)/$(1)/2_pdn.odb
scan-$(1): $(2)/$(1)/3_scan.odb
place-$(1): $(2)/$(1)/4_place.odb
check-$(1): $(2)/$(1)/reports/check_floorplan.txt
layout-$(1): check-$(1)
cts-$(1): $(2)/$(1)/5_cts.odb
route-$(1): $(2)/$(1)/6_route.odb
eco-$(1): $(2)/$(1)/6_eco.odb
final-$(1): $(2)/$(1)/final.gds
.PHONY: floorplan-$(1) pdn-$(1) scan-$(1) place-$(1) check-$(1) layout-$(1) cts-$(1) route-$(1) eco-$(1) final-$(1)
endef

# Timing reports and views of a level's final database, each corner in a session of its own: level, folder
# The LEF comes with the slow view.
define VIEWS_LEVEL
$(2)/$(1)/reports/final_%.rpt: $(2)/$(1)/7_final.odb layout/$(1)/views.tcl
	$$(call run_stage,$(2),$(1),views,final_$$*,CORNER=$$* TIMING_VIEW=0)

$(2)/$(1)/$(1).lef: $(2)/$(1)/$(1)_slow.lib
$(2)/$(1)/$(1)_%.lib: $(2)/$(1)/7_final.odb layout/$(1)/views.tcl
	$$(call run_stage,$(2),$(1),views,views_$$*,CORNER=$$* TIMING_VIEW=1)
endef

$(foreach level,cls_core jbig2_cls,$(eval $(call LAYOUT_LEVEL,$(level),$(BUILD_ROOT))))
$(foreach level,cls_core jbig2_cls,$(eval $(call VIEWS_LEVEL,$(level),$(BUILD_ROOT))))

timing-cls_core: $(BUILD_ROOT)/cls_core/reports/final_slow.rpt $(BUILD_ROOT)/cls_core/reports/final_fast.rpt
timing-jbig2_cls: $(BUILD_ROOT)/jbig2_cls/reports/final_slow.rpt $(BUILD_ROOT)/jbig2_cls/reports/final_fast.rpt
abstract-cls_core: $(BLOCK_VIEWS)

# Views of the top for the chip
TOP_VIEWS := $(BUILD_ROOT)/jbig2_cls/jbig2_cls.lef $(foreach corner,$(CORNERS),$(BUILD_ROOT)/jbig2_cls/jbig2_cls_$(corner).lib)
abstract-jbig2_cls: $(TOP_VIEWS)
.PHONY: timing-cls_core timing-jbig2_cls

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
