# Wire-hold check of the metal-only revision stage
#
#   make eco-metal-hold          the revision stage with tests/eco/metal_hold.changes on a copy of
#                                $(LAYOUT)/7_final.odb, then the wires of both final DEFs compared
#   make wire-compare-broken     the comparison on a copy of $(LAYOUT)/final.def with one wire moved
#
# LAYOUT is a level's folder with its 7_final.odb, final.def and final.v, and the level is its name.
# The top's core views are taken from the cls_core folder beside it.

LAYOUT ?= build/jbig2_cls
ECO_HOLD_CHANGES ?= tests/eco/metal_hold.changes
ECO_HOLD_BUILD ?= build/eco_metal_hold
ECO_HOLD_LEVEL = $(notdir $(patsubst %/,%,$(LAYOUT)))
ECO_HOLD_VIEWS = $(patsubst %/,%,$(dir $(patsubst %/,%,$(LAYOUT))))
ECO_HOLD_OUT = $(ECO_HOLD_BUILD)/$(ECO_HOLD_LEVEL)

# Run the revision stage, then hold the DEFs to the list
# The stage reads the macros from the layout's own netlist and the core's views from beside
# the layout, in place of the build's.
eco-metal-hold: private LAYOUT_TIMEOUT = 7200
eco-metal-hold: $(LAYOUT)/7_final.odb $(LAYOUT)/final.def $(LAYOUT)/final.v $(ECO_HOLD_CHANGES) \
		layout/$(ECO_HOLD_LEVEL)/revision.tcl layout/eco_stage.tcl scripts/wire_compare.py \
		$(call DEPS_$(ECO_HOLD_LEVEL),$(ECO_HOLD_VIEWS))
	@rm -rf $(ECO_HOLD_OUT) && mkdir -p $(ECO_HOLD_OUT)
	@cp $(LAYOUT)/7_final.odb $(ECO_HOLD_OUT)/7_base.odb
	@echo "revision stage of $(ECO_HOLD_LEVEL), metal only, with $(ECO_HOLD_CHANGES) on $(LAYOUT)"
	@$(call run_stage,$(ECO_HOLD_BUILD),$(ECO_HOLD_LEVEL),revision,7_revision,\
		REVISION_CHANGES=$(abspath $(ECO_HOLD_CHANGES)) NETLIST=$(abspath $(LAYOUT)/final.v) \
		$(call EXTRA_$(ECO_HOLD_LEVEL),$(ECO_HOLD_VIEWS))) > $(ECO_HOLD_OUT)/layout.log 2>&1 || \
		{ grep -E 'Error|ERROR' $(ECO_HOLD_OUT)/logs/7_revision.log | tail -5; echo "the revision stage failed"; exit 1; }
	@grep -E '^ECO: |^Final layout has' $(ECO_HOLD_OUT)/logs/7_revision.log
	@test -f $(ECO_HOLD_OUT)/reports/final_drc.rpt || { echo "the router wrote no DRC report"; exit 1; }
	@count=$$(grep -c 'violation type' $(ECO_HOLD_OUT)/reports/final_drc.rpt); \
		echo "router DRC check of the result: $$count violations"; test $$count -eq 0
	@$(PYTHON_EXE) scripts/wire_compare.py $(LAYOUT)/final.def $(ECO_HOLD_OUT)/final.def \
		--changes $(ECO_HOLD_CHANGES) --report $(ECO_HOLD_OUT)/reports/wire_compare.rpt

# Move one Metal3 wire of the layout's DEF by a track and see the comparison fail on that net alone
wire-compare-broken: $(LAYOUT)/final.def $(ECO_HOLD_CHANGES) scripts/wire_compare.py
	@mkdir -p $(ECO_HOLD_BUILD)
	@awk '/^NETS / { nets = 1 } /^END NETS/ { nets = 0 } \
		nets && $$1 == "-" { net = $$2; gsub(/\\/, "", net) } \
		nets && !moved && $$1 == "NEW" && $$2 == "Metal3" && $$3 == "(" && $$9 == "*" && $$10 == ")" { \
			$$5 += 420; moved = 1; print net > "$(ECO_HOLD_BUILD)/wire_compare_broken.net" } \
		{ print }' $(LAYOUT)/final.def > $(ECO_HOLD_BUILD)/wire_compare_broken.def
	@test -s $(ECO_HOLD_BUILD)/wire_compare_broken.net || { echo "found no wire to move"; exit 1; }
	@echo "moved one Metal3 wire of net $$(cat $(ECO_HOLD_BUILD)/wire_compare_broken.net) by 0.42 um"
	@if $(PYTHON_EXE) scripts/wire_compare.py $(LAYOUT)/final.def $(ECO_HOLD_BUILD)/wire_compare_broken.def \
		--changes $(ECO_HOLD_CHANGES) --report $(ECO_HOLD_BUILD)/wire_compare_broken.rpt; then \
		echo "the comparison passed a moved wire"; exit 1; fi
	@grep -F "  $$(cat $(ECO_HOLD_BUILD)/wire_compare_broken.net) " $(ECO_HOLD_BUILD)/wire_compare_broken.rpt | grep -q 'NOT LISTED' && \
		test $$(grep -c 'NOT LISTED' $(ECO_HOLD_BUILD)/wire_compare_broken.rpt) -eq 1 || \
		{ echo "it failed for another cause"; exit 1; }
	@echo "the comparison failed on the moved wire, as it must"

.PHONY: eco-metal-hold wire-compare-broken
