ECO1 := $(BUILD)/eco1
ECO1_FINAL := $(ECO1)/final
ECO1_VIEWS := $(ECO1)/views
ECO1_EDITS ?= $(ECO1)/patch/edits.tcl
ECO1_CHECKS := $(ECO1)/checks

.PHONY: eco1-layout eco1-gds eco1-views eco1-clock-skew eco1-vt-mix eco1-scan-shift eco1-check-placed eco1-model-compare \
	eco1-check-abstract eco1-check-cases eco1-layout-checks

# the released signal wiring over each site, which the placement of new cells avoids
$(ECO1)/occupancy.txt: $(FINAL)/ptw.odb scripts/eco_occupancy.py
	python3 scripts/eco_occupancy.py $(FINAL)/ptw.def $@

# the patch on the released routed database
eco1-layout: $(ECO1_FINAL)/ptw.odb
$(ECO1_FINAL)/ptw.odb: $(FINAL)/ptw.odb $(ECO1_EDITS) $(ECO1)/occupancy.txt flow/eco1.tcl $(eco_route_hook) $(BACKEND_SETTINGS) $(SDC)
	rm -rf $(@D) && mkdir -p $(@D)
	ECO_EDITS=$(abspath $(ECO1_EDITS)) ECO_OCCUPANCY=$(abspath $(ECO1)/occupancy.txt) ECO_ROUTE_HOOK=$(abspath $(eco_route_hook)) $(call layout,eco1,$<,$(@D),) \
		|| { tail -5 $(@D)/log; rm -f $@; false; }
	cat $(ECO1_FINAL)/eco.rpt $(ECO1_FINAL)/corners.rpt

eco1-gds: $(ECO1_FINAL)/ptw.gds
$(ECO1_FINAL)/ptw.gds: $(ECO1_FINAL)/ptw.odb flow/gds.py
	klayout -zz -rd def_file=$(ECO1_FINAL)/ptw.def -rd out=$@ -rd lyt=$(PLATFORM)/KLayout/asap7.lyt \
		-rd lefs="$(GDS_LEFS)" -rd gds="$(CELL_GDS)" -r flow/gds.py > $(ECO1_FINAL)/gds.log 2>&1 \
		|| { tail -5 $(ECO1_FINAL)/gds.log; rm -f $@; false; }
	tail -1 $(ECO1_FINAL)/gds.log

# hand-off views of the patched block, one corner a session, from an SDC without the driving cell
eco1-views: $(ECO1_VIEWS)/ptw.gds
$(ECO1_VIEWS)/ptw.gds: $(ECO1_FINAL)/ptw.gds $(ECO1_FINAL)/ptw.odb $(POWER_FREE_LIBS) flow/views.tcl flow/views_sdc.tcl \
		scripts/check_abstract.tcl flow/pin_order $(SDC)
	rm -rf $(ECO1_VIEWS) && mkdir -p $(ECO1_VIEWS)/typical $(ECO1_VIEWS)/slow $(ECO1_VIEWS)/fast $(ECO1_VIEWS)/func $(ECO1_VIEWS)/shift
	sed -e '/set_driving_cell/d' constraints/interfaces.sdc > $(ECO1_VIEWS)/interfaces.sdc
	sed -e 's|constraints/interfaces.sdc|$(ECO1_VIEWS)/interfaces.sdc|' constraints/func.sdc > $(ECO1_VIEWS)/func.sdc
	for corner in typical slow fast; do \
		VIEW_CORNER=$$corner VIEW_SDC=$(ECO1_VIEWS)/func.sdc VIEW_SPEF=$(ECO1_FINAL)/ptw.spef VIEW_MACROS=$(BUILD)/macros \
			$(call layout,views,$(ECO1_FINAL)/ptw.odb,$(ECO1_VIEWS)/$$corner,) || { tail -5 $(ECO1_VIEWS)/$$corner/log; exit 1; }; \
	done
	tclsh scripts/check_abstract.tcl $(ECO1_VIEWS)/typical/ptw.lef flow/pin_order
	for mode in func shift; do \
		VIEW_MODE=$$mode VIEW_SPEF=$(ECO1_FINAL)/ptw.spef VIEW_MACROS=$(BUILD)/macros \
			$(call layout,views_sdc,$(ECO1_FINAL)/ptw.odb,$(ECO1_VIEWS)/$$mode,) || { tail -5 $(ECO1_VIEWS)/$$mode/log; exit 1; }; \
	done
	cp $(ECO1_VIEWS)/typical/ptw.lef $(ECO1_VIEWS)/typical/ptw_tt.lib $(ECO1_VIEWS)/slow/ptw_ss.lib $(ECO1_VIEWS)/fast/ptw_ff.lib \
		$(ECO1_VIEWS)/func/ptw_func.sdc $(ECO1_VIEWS)/shift/ptw_shift.sdc $(ECO1_FINAL)/ptw.v $(ECO1_FINAL)/ptw.spef flow/pin_order $(ECO1_VIEWS)/
	cp $(ECO1_FINAL)/ptw.gds $@

# own checks on the patched block
eco1-clock-skew: $(ECO1_FINAL)/ptw.odb scripts/clock_skew.tcl
	SKEW_DB=$(ECO1_FINAL)/ptw.odb SKEW_SPEF=$(ECO1_FINAL)/ptw.spef SKEW_SDC=constraints/func.sdc \
		$(call check_script,scripts/clock_skew.tcl,$(ECO1_FINAL)/clock_skew.log) \
		|| { grep -E '^(ok|FAIL| )|rror' $(ECO1_FINAL)/clock_skew.log; false; }
	grep -E '^(ok|FAIL| )' $(ECO1_FINAL)/clock_skew.log

eco1-vt-mix: $(ECO1_FINAL)/ptw.odb scripts/vt_mix.tcl
	tclsh scripts/vt_mix.tcl $(ECO1_FINAL)/ptw.v $(SLVT_LIMIT)

eco1-scan-shift: $(ECO1_FINAL)/ptw.odb scripts/scan_shift.py tests/scan_shift_tb.sv
	rm -rf $(ECO1_CHECKS)/scan_shift && mkdir -p $(ECO1_CHECKS)/scan_shift
	python3 scripts/scan_shift.py prepare $(ECO1_FINAL)/ptw.v $(ECO1_CHECKS)/scan_shift
	status=0; \
	$(call simulate,tests/scan_shift_tb.sv $(ECO1_CHECKS)/scan_shift/netlist.v $(SRAM_MODELS) +chains=$(ECO1_CHECKS)/scan_shift/chains.hex,$(NETLIST_CELL_MODELS),scan_shift_tb,$(SIM_SEED),$(ECO1_CHECKS)/scan_shift/log,netlist) || status=$$?; \
	python3 scripts/scan_shift.py judge $(ECO1_CHECKS)/scan_shift/log $$status

eco1-check-placed: $(ECO1_FINAL)/ptw.odb scripts/check_floorplan.tcl
	CHECK_DEF=$(ECO1_FINAL)/ptw_cells.def CHECK_SETTINGS=flow/settings.tcl CHECK_PIN_ORDER=flow/pin_order CHECK_LEGAL=1 \
		openroad -exit scripts/check_floorplan.tcl > $(ECO1_FINAL)/check_floorplan.log 2>&1 \
		|| { grep -E '^FAIL|^      ' $(ECO1_FINAL)/check_floorplan.log | head -20; false; }
	tail -1 $(ECO1_FINAL)/check_floorplan.log

eco1-check-abstract: $(ECO1_VIEWS)/ptw.gds scripts/check_abstract.tcl
	tclsh scripts/check_abstract.tcl $(ECO1_VIEWS)/ptw.lef flow/pin_order

# each corner's timing model in a wrapper against the patched block, flat
ECO1_COMPARE := $(ECO1)/model_compare
eco1-model-compare: $(ECO1_VIEWS)/ptw.gds scripts/model_compare.tcl
	rm -rf $(ECO1_COMPARE) && mkdir -p $(ECO1_COMPARE)
	for corner in slow typical fast; do \
		for side in block model; do \
			COMPARE_SIDE=$$side COMPARE_CORNER=$$corner COMPARE_VIEWS=$(ECO1_VIEWS) COMPARE_MACROS=$(BUILD)/macros COMPARE_OUT=$(ECO1_COMPARE) \
				$(call check_script,scripts/model_compare.tcl,$(ECO1_COMPARE)/$$corner.$$side.log) \
				|| { tail -3 $(ECO1_COMPARE)/$$corner.$$side.log; cat $(ECO1_COMPARE)/$$corner.table 2>/dev/null; exit 1; }; \
		done; \
	done
	cat $(ECO1_COMPARE)/slow.table $(ECO1_COMPARE)/typical.table $(ECO1_COMPARE)/fast.table

# the back-end checks on bad inputs, with the patched block's views: each must fail
eco1-check-cases: $(ECO1_FINAL)/ptw.odb $(ECO1_VIEWS)/ptw.gds
	@mkdir -p $(ECO1)/cases
	@for case in tests/cases/clock_skew_*; do \
		if SKEW_NETLIST=$$case/ptw.v SKEW_SDC=$$case/clock.sdc \
			$(call check_script,scripts/clock_skew.tcl,$(ECO1)/cases/$$(basename $$case).log); \
		then echo "$$case: passed, but must fail"; exit 1; \
		else echo "$$case: failed as it must"; grep -m3 FAIL $(ECO1)/cases/$$(basename $$case).log; fi; \
	done
	@for case in tests/cases/vt_mix_*; do \
		if tclsh scripts/vt_mix.tcl $$case/ptw.v $(SLVT_LIMIT) > $(ECO1)/cases/$$(basename $$case).log; \
		then echo "$$case: passed, but must fail"; exit 1; \
		else echo "$$case: failed as it must"; grep -m3 FAIL $(ECO1)/cases/$$(basename $$case).log; fi; \
	done
	@for case in tests/cases/abstract_*; do \
		lef=$(ECO1_VIEWS)/ptw.lef; pins=flow/pin_order; \
		test -f $$case/ptw.lef && lef=$$case/ptw.lef; \
		test -f $$case/pin_order && pins=$$case/pin_order; \
		if tclsh scripts/check_abstract.tcl $$lef $$pins > $(ECO1)/cases/$$(basename $$case).log 2>&1; \
		then echo "$$case: passed, but must fail"; exit 1; \
		else echo "$$case: failed as it must"; grep -m3 FAIL $(ECO1)/cases/$$(basename $$case).log; fi; \
	done
	@for case in tests/cases/model_compare_*; do \
		out=$(ECO1)/cases/$$(basename $$case); \
		rm -rf $$out && mkdir -p $$out; \
		sed -f $$case/edit.sed $(ECO1_VIEWS)/ptw_tt.lib > $$out/ptw_tt.lib; \
		COMPARE_SIDE=block COMPARE_CORNER=typical COMPARE_VIEWS=$(ECO1_VIEWS) COMPARE_MACROS=$(BUILD)/macros COMPARE_OUT=$$out \
			$(call check_script,scripts/model_compare.tcl,$$out/block.log) || { tail -3 $$out/block.log; exit 1; }; \
		if COMPARE_SIDE=model COMPARE_CORNER=typical COMPARE_VIEWS=$(ECO1_VIEWS) COMPARE_MODEL=$$out/ptw_tt.lib COMPARE_OUT=$$out \
			$(call check_script,scripts/model_compare.tcl,$$out/model.log); \
		then echo "$$case: passed, but must fail"; exit 1; \
		elif grep -q FAIL $$out/typical.table; then echo "$$case: failed as it must"; grep -m3 FAIL $$out/typical.table; \
		else echo "$$case: stopped without a verdict"; tail -3 $$out/model.log; exit 1; fi; \
	done

eco1-layout-checks: eco1-clock-skew eco1-vt-mix eco1-scan-shift eco1-check-placed eco1-check-abstract eco1-model-compare eco1-check-cases
