include tools/backend.mk

PLATFORM := $(FLOW_HOME)/platforms/asap7
BACKEND_SETTINGS := $(SETTINGS) flow/backend_settings.tcl flow/corners.tcl flow/clock_balance.tcl flow/scan_order.tcl $(hold_repair_hook)
MACRO_NAMES := fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeram7_256x34
POWER_FREE_LIBS := $(foreach name,$(MACRO_NAMES),$(BUILD)/macros/$(name).lib)
GDS_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,L SL R,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach name,$(MACRO_NAMES),$(PLATFORM)/lef/$(name).lef)
CELL_GDS := $(foreach vt,L SL R,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
FINAL := $(BUILD)/final
VIEWS := $(BUILD)/views
SLVT_LIMIT := 0.35

.PHONY: cts cts_repair route eco finish gds views timing-classes model-compare macro-libs bumps clock-skew vt-mix hold-buffers check-cases-hold check-backend-cases routed-image install-compare backend clean-backend

# SRAM Liberty without power
macro-libs: $(POWER_FREE_LIBS)
$(POWER_FREE_LIBS) &: flow/macro_libs.tcl
	tclsh flow/macro_libs.tcl $(ASAP7_LIB) $(BUILD)/macros

# clock tree and its repair
cts: $(BUILD)/cts/ptw.odb
$(BUILD)/cts/ptw.odb: $(BUILD)/detail/ptw.odb flow/cts.tcl $(BACKEND_SETTINGS) $(SDC)
	mkdir -p $(@D)
	$(call layout,cts,$<,$(@D),)

cts_repair: $(BUILD)/cts_repair/ptw.odb
$(BUILD)/cts_repair/ptw.odb: $(BUILD)/cts/ptw.odb flow/cts_repair.tcl $(BACKEND_SETTINGS) $(SDC)
	mkdir -p $(@D)
	$(call layout,cts_repair,$<,$(@D),)

# global and detailed route
route: $(BUILD)/route/ptw.odb
$(BUILD)/route/ptw.odb: $(BUILD)/cts_repair/ptw.odb flow/route.tcl $(BACKEND_SETTINGS) $(SDC)
	mkdir -p $(@D)
	$(call layout,route,$<,$(@D),)

# repair round on the extracted routes
eco: $(BUILD)/eco/ptw.odb
$(BUILD)/eco/ptw.odb: $(BUILD)/route/ptw.odb flow/eco.tcl $(BACKEND_SETTINGS) $(SDC)
	mkdir -p $(@D)
	$(call layout,eco,$<,$(@D),)

# fill, final database, DEF, netlist and parasitics
finish: $(FINAL)/ptw.odb
$(FINAL)/ptw.odb: $(BUILD)/eco/ptw.odb flow/finish.tcl $(BACKEND_SETTINGS) $(SDC)
	mkdir -p $(@D)
	$(call layout,finish,$<,$(@D),)
	cat $(FINAL)/wns.rpt

gds: $(FINAL)/ptw.gds
$(FINAL)/ptw.gds: $(FINAL)/ptw.odb flow/gds.py
	klayout -zz -rd def_file=$(FINAL)/ptw.def -rd out=$@ -rd lyt=$(PLATFORM)/KLayout/asap7.lyt \
		-rd lefs="$(GDS_LEFS)" -rd gds="$(CELL_GDS)" -r flow/gds.py > $(FINAL)/gds.log 2>&1 \
		|| { tail -5 $(FINAL)/gds.log; rm -f $@; false; }
	tail -1 $(FINAL)/gds.log

# bump feed points for the drop analysis
bumps: $(FINAL)/bumps.toml
$(FINAL)/bumps.toml: $(FINAL)/ptw.odb flow/bumps.tcl
	BUMP_DEF=$(FINAL)/ptw.def BUMP_TOML=$@ openroad -exit flow/bumps.tcl > $(FINAL)/bumps.log 2>&1 \
		|| { tail -5 $(FINAL)/bumps.log; false; }
	grep -E '^bump' $(FINAL)/bumps.log

# own checks on the routed block
clock-skew: $(FINAL)/ptw.odb scripts/clock_skew.tcl
	SKEW_DB=$(FINAL)/ptw.odb SKEW_SPEF=$(FINAL)/ptw.spef SKEW_SDC=constraints/func.sdc \
		$(call check_script,scripts/clock_skew.tcl,$(FINAL)/clock_skew.log) \
		|| { grep -E '^(ok|FAIL| )|rror' $(FINAL)/clock_skew.log; false; }
	grep -E '^(ok|FAIL| )' $(FINAL)/clock_skew.log

vt-mix: $(FINAL)/ptw.odb scripts/vt_mix.tcl
	tclsh scripts/vt_mix.tcl $(FINAL)/ptw.v $(SLVT_LIMIT)

# hold buffers of the final netlist by the pin that each chain of them ends at, against the release goals
HOLD_BUFFER_LIMITS := --max-total 2000 --max-scan 300
hold-buffers: $(FINAL)/ptw.odb scripts/hold_buffers.py
	python3 scripts/hold_buffers.py $(FINAL)/ptw.v $(HOLD_BUFFER_LIMITS)

# the hold buffer check on its bad inputs: each must fail with the reason that its case names
check-cases-hold: scripts/hold_buffers.py
	@mkdir -p $(BUILD)/cases
	@for case in tests/cases/hold_buffers_*; do \
		if python3 scripts/hold_buffers.py $$case/ptw.v $$(cat $$case/limits) > $(BUILD)/cases/$$(basename $$case).log 2>&1; \
		then echo "$$case: passed, but must fail"; cat $(BUILD)/cases/$$(basename $$case).log; exit 1; \
		elif grep -q -F "$$(cat $$case/expect)" $(BUILD)/cases/$$(basename $$case).log; \
		then echo "$$case: failed as it must"; grep FAIL $(BUILD)/cases/$$(basename $$case).log; \
		else echo "$$case: failed for another reason"; cat $(BUILD)/cases/$$(basename $$case).log; exit 1; fi; \
	done

# own checks on bad inputs: each must fail
check-backend-cases: $(FINAL)/ptw.odb $(VIEWS)/ptw.gds
	@mkdir -p $(BUILD)/cases
	@for case in tests/cases/clock_skew_*; do \
		if SKEW_NETLIST=$$case/ptw.v SKEW_SDC=$$case/clock.sdc \
			$(call check_script,scripts/clock_skew.tcl,$(BUILD)/cases/$$(basename $$case).log); \
		then echo "$$case: passed, but must fail"; exit 1; \
		else echo "$$case: failed as it must"; grep -m3 FAIL $(BUILD)/cases/$$(basename $$case).log; fi; \
	done
	@for case in tests/cases/vt_mix_*; do \
		if tclsh scripts/vt_mix.tcl $$case/ptw.v $(SLVT_LIMIT) > $(BUILD)/cases/$$(basename $$case).log; \
		then echo "$$case: passed, but must fail"; exit 1; \
		else echo "$$case: failed as it must"; grep -m3 FAIL $(BUILD)/cases/$$(basename $$case).log; fi; \
	done
	@for case in tests/cases/abstract_*; do \
		lef=$(VIEWS)/ptw.lef; pins=flow/pin_order; \
		test -f $$case/ptw.lef && lef=$$case/ptw.lef; \
		test -f $$case/pin_order && pins=$$case/pin_order; \
		if tclsh scripts/check_abstract.tcl $$lef $$pins > $(BUILD)/cases/$$(basename $$case).log 2>&1; \
		then echo "$$case: passed, but must fail"; exit 1; \
		else echo "$$case: failed as it must"; grep -m3 FAIL $(BUILD)/cases/$$(basename $$case).log; fi; \
	done
	@for case in tests/cases/model_compare_*; do \
		out=$(BUILD)/cases/$$(basename $$case); \
		rm -rf $$out && mkdir -p $$out; \
		sed -f $$case/edit.sed $(VIEWS)/ptw_tt.lib > $$out/ptw_tt.lib; \
		COMPARE_SIDE=block COMPARE_CORNER=typical COMPARE_VIEWS=$(VIEWS) COMPARE_MACROS=$(BUILD)/macros COMPARE_OUT=$$out \
			$(call check_script,scripts/model_compare.tcl,$$out/block.log) || { tail -3 $$out/block.log; exit 1; }; \
		if COMPARE_SIDE=model COMPARE_CORNER=typical COMPARE_VIEWS=$(VIEWS) COMPARE_MODEL=$$out/ptw_tt.lib COMPARE_OUT=$$out \
			$(call check_script,scripts/model_compare.tcl,$$out/model.log); \
		then echo "$$case: passed, but must fail"; exit 1; \
		elif grep -q FAIL $$out/typical.table; then echo "$$case: failed as it must"; grep -m3 FAIL $$out/typical.table; \
		else echo "$$case: stopped without a verdict"; tail -3 $$out/model.log; exit 1; fi; \
	done

# hand-off views, one corner a session, from an SDC without the driving cell
views: $(VIEWS)/ptw.gds
$(VIEWS)/ptw.gds: $(FINAL)/ptw.gds $(FINAL)/ptw.odb $(POWER_FREE_LIBS) flow/views.tcl flow/views_sdc.tcl \
		scripts/check_abstract.tcl flow/pin_order $(SDC)
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)/typical $(VIEWS)/slow $(VIEWS)/fast $(VIEWS)/func $(VIEWS)/shift
	sed -e '/set_driving_cell/d' constraints/interfaces.sdc > $(VIEWS)/interfaces.sdc
	sed -e 's|constraints/interfaces.sdc|$(VIEWS)/interfaces.sdc|' constraints/func.sdc > $(VIEWS)/func.sdc
	for corner in typical slow fast; do \
		VIEW_CORNER=$$corner VIEW_SDC=$(VIEWS)/func.sdc VIEW_SPEF=$(FINAL)/ptw.spef VIEW_MACROS=$(BUILD)/macros \
			$(call layout,views,$(FINAL)/ptw.odb,$(VIEWS)/$$corner,) || { tail -5 $(VIEWS)/$$corner/log; exit 1; }; \
	done
	tclsh scripts/check_abstract.tcl $(VIEWS)/typical/ptw.lef flow/pin_order
	for mode in func shift; do \
		VIEW_MODE=$$mode VIEW_SPEF=$(FINAL)/ptw.spef VIEW_MACROS=$(BUILD)/macros \
			$(call layout,views_sdc,$(FINAL)/ptw.odb,$(VIEWS)/$$mode,) || { tail -5 $(VIEWS)/$$mode/log; exit 1; }; \
	done
	cp $(VIEWS)/typical/ptw.lef $(VIEWS)/typical/ptw_tt.lib $(VIEWS)/slow/ptw_ss.lib $(VIEWS)/fast/ptw_ff.lib \
		$(VIEWS)/func/ptw_func.sdc $(VIEWS)/shift/ptw_shift.sdc $(FINAL)/ptw.v $(FINAL)/ptw.spef flow/pin_order $(VIEWS)/
	cp $(FINAL)/ptw.gds $@

# each corner's timing model in a wrapper against the routed block, flat, with the same port constraints
COMPARE := $(BUILD)/model_compare
model-compare: $(VIEWS)/ptw.gds scripts/model_compare.tcl
	rm -rf $(COMPARE) && mkdir -p $(COMPARE)
	for corner in slow typical fast; do \
		for side in block model; do \
			COMPARE_SIDE=$$side COMPARE_CORNER=$$corner COMPARE_VIEWS=$(VIEWS) COMPARE_MACROS=$(BUILD)/macros COMPARE_OUT=$(COMPARE) \
				$(call check_script,scripts/model_compare.tcl,$(COMPARE)/$$corner.$$side.log) \
				|| { tail -3 $(COMPARE)/$$corner.$$side.log; cat $(COMPARE)/$$corner.table 2>/dev/null; exit 1; }; \
		done; \
	done
	cat $(COMPARE)/slow.table $(COMPARE)/typical.table $(COMPARE)/fast.table

# where the install buffer compare sits in the final layout, and its worst setup path at SS
install-compare: $(FINAL)/ptw.odb scripts/install_compare.tcl
	COMPARE_DB=$(FINAL)/ptw.odb COMPARE_SPEF=$(FINAL)/ptw.spef COMPARE_SDC=constraints/func.sdc \
		$(call check_script,scripts/install_compare.tcl,$(FINAL)/install_compare.log) \
		|| { grep -E '^FAIL|rror' $(FINAL)/install_compare.log; false; }
	grep -E '^(install|L2|compare|worst)' $(FINAL)/install_compare.log

# failing ends of a routed layout by class, setup at SS and hold at FF in functional mode, with the flow's
# parasitics unless a sign-off run's are named (CLASSES_PARASITICS=build/signoff/ptw_1000/parasitics)
CLASSES_DB ?= $(FINAL)/ptw.odb
CLASSES_PARASITICS ?=
CLASSES_SLACK ?= 0
timing-classes: $(CLASSES_DB) scripts/timing_classes.tcl $(POWER_FREE_LIBS)
	for run in setup:SS hold:FF; do \
		check=$${run%:*}; corner=$${run#*:}; \
		spef=$(if $(CLASSES_PARASITICS),$(CLASSES_PARASITICS)/$$corner.spef,$(FINAL)/ptw.spef); \
		CLASSES_CHECK=$$check CLASSES_CORNER=$$corner CLASSES_SLACK=$(CLASSES_SLACK) CLASSES_DB=$(CLASSES_DB) \
			CLASSES_SPEF=$$spef CLASSES_SDC=constraints/func.sdc CLASSES_MACROS=$(BUILD)/macros \
			$(call check_script,scripts/timing_classes.tcl,$(FINAL)/classes_$$check.log) || { tail -3 $(FINAL)/classes_$$check.log; exit 1; }; \
		grep -E '^(setup|hold|class)' $(FINAL)/classes_$$check.log; \
	done

# picture of the final layout for the README and the run records
ROUTED_IMAGE ?= runs/ptw_routed.png
routed-image: $(FINAL)/ptw.odb flow/image.tcl
	IMAGE_DEF=$(abspath $(FINAL)/ptw.def) IMAGE_PNG=$(abspath $(FINAL)/ptw.png) QT_QPA_PLATFORM=offscreen \
		openroad -exit flow/image.tcl > $(FINAL)/image.log 2>&1 || { tail -5 $(FINAL)/image.log; false; }
	convert $(FINAL)/ptw.png -resize 1022x $(ROUTED_IMAGE)

backend: finish gds bumps clock-skew vt-mix hold-buffers

clean-backend:
	rm -rf $(BUILD)/cts $(BUILD)/cts_repair $(BUILD)/route $(BUILD)/eco $(FINAL) $(VIEWS) $(COMPARE) $(BUILD)/macros $(BUILD)/cases
