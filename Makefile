include tools/tools.mk

# empty keeps the RTL's default
WALKERS ?=
WALKERS_CANDIDATES ?= 24 28 32 36 40 44 48
RTL_DIR ?= rtl
RTL ?= $(sort $(wildcard $(RTL_DIR)/*.v))
BUILD ?= build
SDC := constraints/grade.sdc constraints/func.sdc constraints/shift.sdc constraints/interfaces.sdc
SETTINGS := flow/settings.tcl flow/libs.tcl flow/rc.tcl

ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBS := $(foreach vt,LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz,$(ASAP7_LIB)/asap7sc7p5t_$(group))) \
	$(ASAP7_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(ASAP7_LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
MACRO_LIBS := $(foreach name,fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeram7_256x34,$(ASAP7_LIB)/$(name).lib)

.PHONY: bench ci signoff signoff-bumps ir-maps synth floorplan scan place repair detail image flow sizing ci-flow setup-check equivalence early check-floorplan check-placed check-cases model clean-flow

# synthesis
synth: $(BUILD)/synth/ptw.v
$(BUILD)/synth/ptw.v: $(RTL) $(SDC) tools/synth.tcl
	rm -rf $(BUILD)/synth && mkdir -p $(BUILD)/synth
	$(call synthesize,$(BUILD)/synth,$(WALKERS),$(RTL))

sizing:
	@for walkers in $(WALKERS_CANDIDATES); do \
		mkdir -p $(BUILD)/sizing/$$walkers; \
		$(call synthesize,$(BUILD)/sizing/$$walkers,$$walkers,$(RTL)); \
		printf '%s ' $$walkers; grep -m1 -E '^ +[0-9]+ +[0-9.]+ cells' $(BUILD)/sizing/$$walkers/cells.rpt; \
	done

# layout stages
floorplan: $(BUILD)/floorplan/ptw.odb
$(BUILD)/floorplan/ptw.odb: $(BUILD)/synth/ptw.v flow/floorplan.tcl flow/pin_order $(SETTINGS) $(SDC)
	mkdir -p $(@D)
	$(call layout,floorplan,,$(@D),$<)

scan: $(BUILD)/scan/ptw.odb
$(BUILD)/scan/ptw.odb: $(BUILD)/floorplan/ptw.odb flow/scan.tcl $(SETTINGS)
	mkdir -p $(@D)
	$(call layout,scan,$<,$(@D),)

place: $(BUILD)/place/ptw.odb
$(BUILD)/place/ptw.odb: $(BUILD)/scan/ptw.odb flow/place.tcl flow/scan_stitch.tcl $(SETTINGS) $(SDC)
	mkdir -p $(@D)
	$(call layout,place,$<,$(@D),)

repair: $(BUILD)/repair/ptw.odb
$(BUILD)/repair/ptw.odb: $(BUILD)/place/ptw.odb flow/repair.tcl $(SETTINGS) $(SDC)
	mkdir -p $(@D)
	$(call layout,repair,$<,$(@D),)

detail: $(BUILD)/detail/ptw.odb
$(BUILD)/detail/ptw.odb: $(BUILD)/repair/ptw.odb flow/detail.tcl $(SETTINGS) $(SDC)
	mkdir -p $(@D)
	$(call layout,detail,$<,$(@D),)

image: $(BUILD)/detail/ptw.png
$(BUILD)/detail/ptw.png: $(BUILD)/detail/ptw.odb flow/image.tcl
	IMAGE_DEF=$(abspath $(BUILD)/detail/ptw.def) IMAGE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen openroad -exit flow/image.tcl > $(BUILD)/detail/image.log 2>&1

flow: detail image
	cat $(BUILD)/detail/wns.rpt

# checks on every landing: the flow through global placement
ci-flow: setup-check check-floorplan equivalence early

setup-check: $(BUILD)/place/ptw.odb
	test ! -s $(BUILD)/place/check_setup.rpt || { cat $(BUILD)/place/check_setup.rpt; false; }
	$(call check_layout_log,$(BUILD)/floorplan/log)
	$(call check_layout_log,$(BUILD)/place/log)

check-floorplan: $(BUILD)/place/ptw.odb scripts/check_floorplan.tcl
	CHECK_DEF=$(BUILD)/place/ptw.def CHECK_SETTINGS=flow/settings.tcl CHECK_PIN_ORDER=flow/pin_order \
		openroad -exit scripts/check_floorplan.tcl > $(BUILD)/place/check_floorplan.log 2>&1 \
		|| { grep -E '^FAIL|^      ' $(BUILD)/place/check_floorplan.log | head -20; false; }
	tail -1 $(BUILD)/place/check_floorplan.log

# the final layout, whose scan chains follow the order of the built tree
check-placed: $(BUILD)/final/ptw.odb scripts/check_floorplan.tcl
	CHECK_DEF=$(BUILD)/final/ptw.def CHECK_SETTINGS=flow/settings.tcl CHECK_PIN_ORDER=flow/pin_order CHECK_LEGAL=1 \
		openroad -exit scripts/check_floorplan.tcl > $(BUILD)/final/check_floorplan.log 2>&1 \
		|| { grep -E '^FAIL|^      ' $(BUILD)/final/check_floorplan.log | head -20; false; }
	tail -1 $(BUILD)/final/check_floorplan.log

EQUIVALENCE_DIR = $(realpath $(BUILD))/equivalence
equivalence: $(BUILD)/place/ptw.odb
	rm -rf $(BUILD)/equivalence && mkdir -p $(BUILD)/equivalence/in
	cp -r $(BUILD)/synth/stages $(BUILD)/equivalence/in/stages
	cp $(BUILD)/place/ptw_functional.v $(BUILD)/equivalence/in/net.v
	$(call reference,$(BUILD)/equivalence/in/ref.v,$(WALKERS),$(RTL),$(CELL_LIBS) $(MACRO_LIBS))
	$(call equivalence,$(EQUIVALENCE_DIR),$(CELL_LIBS) $(MACRO_LIBS))
	tail -3 $(BUILD)/equivalence/log

# both grades' constraints on the placed layout, each in its own folder
early: $(BUILD)/place/ptw.odb macro-libs
	signoff run signoff/ptw_1000.toml -D build=$(BUILD) --early $(BUILD)/place/ptw.def
	signoff run signoff/ptw.toml -D build=$(BUILD) --early $(BUILD)/place/ptw.def

# own check on bad inputs: each must fail
check-cases: $(BUILD)/place/ptw.odb
	@for case in tests/cases/floorplan_*; do \
		settings=flow/settings.tcl; pins=flow/pin_order; \
		test -f $$case/settings.tcl && settings=$$case/settings.tcl; \
		test -f $$case/pin_order && pins=$$case/pin_order; \
		if CHECK_DEF=$(BUILD)/place/ptw.def CHECK_SETTINGS=$$settings CHECK_PIN_ORDER=$$pins \
			openroad -exit scripts/check_floorplan.tcl > $(BUILD)/place/$$(basename $$case).log 2>&1; \
		then echo "$$case: passed, but must fail"; exit 1; \
		else echo "$$case: failed as it must"; grep -m3 FAIL $(BUILD)/place/$$(basename $$case).log; fi; \
	done

model:
	$(MAKE) -C model

# the bump feed points of the final layout, written into the sign-off configuration
signoff-bumps: $(BUILD)/final/bumps.toml
	{ echo "# bump feed points for the drop analysis, written by make signoff-bumps (flow/bumps.tcl) from the final layout"; echo "[power]"; cat $<; } > signoff/bumps.toml

# drop map of each rail from a whole sign-off run, at the typical supply, scaled to the limit
SIGNOFF_OUT ?= $(BUILD)/signoff/ptw_1000
IR_MAP_PREFIX ?= runs/ir
ir-maps:
	for net in VDD VSS; do python3 scripts/ir_map.py $(SIGNOFF_OUT)/ir/$$net.voltage.csv $$net 0.70 2.4 $(IR_MAP_PREFIX)_$$net.png || exit 1; done

# the testbench on the RTL, as the sign-off command runs it
bench:
	signoff run signoff/ptw_1000.toml --only design,bench --out $(BUILD)/signoff/bench

# the checks of every landing
ci:
	bash scripts/ci.sh

# a clean build to GDS, the whole sign-off run and the own checks
signoff:
	bash scripts/signoff.sh

clean-flow:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/scan $(BUILD)/place $(BUILD)/repair $(BUILD)/detail $(BUILD)/equivalence
include scripts/checks.mk
include flow/backend.mk
