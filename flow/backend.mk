include tools/backend.mk

PLATFORM := $(FLOW_HOME)/platforms/asap7
BACKEND_SETTINGS := $(SETTINGS) flow/backend_settings.tcl flow/corners.tcl
MACRO_NAMES := fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeram7_256x34
POWER_FREE_LIBS := $(foreach name,$(MACRO_NAMES),$(BUILD)/macros/$(name).lib)
GDS_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,L SL R,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach name,$(MACRO_NAMES),$(PLATFORM)/lef/$(name).lef)
CELL_GDS := $(foreach vt,L SL R,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
FINAL := $(BUILD)/final
VIEWS := $(BUILD)/views
SLVT_LIMIT := 0.35

.PHONY: cts cts_repair route eco finish gds views macro-libs bumps clock-skew vt-mix check-backend-cases backend clean-backend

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

backend: finish gds bumps clock-skew vt-mix

clean-backend:
	rm -rf $(BUILD)/cts $(BUILD)/cts_repair $(BUILD)/route $(BUILD)/eco $(FINAL) $(VIEWS) $(BUILD)/macros $(BUILD)/cases
