# Flat timing of both levels with laypnr, included by the project Makefile

FLAT_MODES := func standby shift
FLAT_CORNERS := slow fast

# Parasitics: the flow's own extraction of each level (views), or that of the last
# whole sign-off run of each level (signoff), which must then exist
FLAT_SPEF ?= views
flat_spef_views = build/$(1)/views_$$corner.spef
flat_spef_signoff = build/signoff/$(1)/parasitics/$$(case $$corner in slow) echo slow_1p08V_125C;; fast) echo fast_1p32V_m40C;; esac).spef

.PHONY: flat-timing

# Time each mode at each corner, and fail on negative slack once all have run
flat-timing: build/cls_core/final.v build/jbig2_cls/final.v
	@mkdir -p build/flat
	@failed=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
		echo "flat timing $$mode $$corner"; \
		env MODE=$$mode CORNER=$$corner SDC=$(abspath constraints)/jbig2_cls$$(case $$mode in func) ;; *) echo _$$mode;; esac).sdc \
			CORE_NETLIST=build/cls_core/final.v TOP_NETLIST=build/jbig2_cls/final.v \
			CORE_SPEF=$(call flat_spef_$(FLAT_SPEF),cls_core) TOP_SPEF=$(call flat_spef_$(FLAT_SPEF),jbig2_cls) \
			REPORT=build/flat/$$mode.$$corner.rpt \
			timeout 1800 $(LAYPNR) -exit -no_splash -threads 4 -log build/flat/$$mode.$$corner.log scripts/flat_timing.tcl \
			> /dev/null 2>&1 || { tail -20 build/flat/$$mode.$$corner.log; exit 1; }; \
		head -3 build/flat/$$mode.$$corner.rpt; \
		if grep -q "^worst slack [a-z]* -" build/flat/$$mode.$$corner.rpt; then echo "negative slack in $$mode $$corner"; failed=1; fi; \
	done; done; exit $$failed
