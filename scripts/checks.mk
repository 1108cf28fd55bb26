include tools/sim.mk

CHECKS = $(BUILD)/checks
SIM_SEED ?= 1
KIT_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
RTL_CELL_MODELS = $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
NETLIST_CELL_MODELS = $(addprefix $(KIT_MODELS)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
SRAM_MODELS = $(sort $(wildcard models/*.v))

# flip-flops without reset and macro contents power up at some binary value
RANDOM_START = ptw_generation fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeram7_256x34

# the last netlist that the flow writes
SCAN_NETLIST ?= $(BUILD)/detail/ptw.v
$(BUILD)/detail/ptw.v: $(BUILD)/detail/ptw.odb ;

# the testbench's power virus run with the probe of the walkers and the macro pins
VIRUS_SOURCES = tb/ptw_tb_pkg.sv tb/ptw_ref_model.sv tb/ptw_tb.sv tests/virus_macros_tb.sv $(SRAM_MODELS) $(RTL)

.PHONY: four-state scan-shift virus-macros check-cases-sim reset-netlist check-cases-reset regs-answer check-cases-regs

# four-state simulation of the RTL: no control output unknown from reset on
four-state:
	rm -rf $(CHECKS)/four_state && mkdir -p $(CHECKS)/four_state
	status=0; \
	$(call simulate,tests/xcheck_tb.sv $(SRAM_MODELS) $(RTL),$(RTL_CELL_MODELS),xcheck_tb,$(SIM_SEED),$(CHECKS)/four_state/log,,$(RANDOM_START)) || status=$$?; \
	sh scripts/four_state.sh judge $(CHECKS)/four_state/log $$status

# power virus figures of the walkers and the nine macros, each held to its bound in the specification
virus-macros:
	rm -rf $(CHECKS)/virus_macros && mkdir -p $(CHECKS)/virus_macros
	status=0; \
	$(call simulate,$(VIRUS_SOURCES) +test=virus,$(RTL_CELL_MODELS),virus_macros_tb,$(SIM_SEED),$(CHECKS)/virus_macros/log,,,zero) || status=$$?; \
	sh scripts/virus_macros.sh judge $(CHECKS)/virus_macros/log $$status

# scan shift through every chain of the netlist
scan-shift: $(SCAN_NETLIST)
	rm -rf $(CHECKS)/scan_shift && mkdir -p $(CHECKS)/scan_shift
	python3 scripts/scan_shift.py prepare $(SCAN_NETLIST) $(CHECKS)/scan_shift
	status=0; \
	$(call simulate,tests/scan_shift_tb.sv $(CHECKS)/scan_shift/netlist.v $(SRAM_MODELS) +chains=$(CHECKS)/scan_shift/chains.hex,$(NETLIST_CELL_MODELS),scan_shift_tb,$(SIM_SEED),$(CHECKS)/scan_shift/log,netlist) || status=$$?; \
	python3 scripts/scan_shift.py judge $(CHECKS)/scan_shift/log $$status

# own simulation checks on bad inputs: each must fail
check-cases-sim: $(SCAN_NETLIST)
	@for case in tests/cases/four_state_*; do \
		out=$(CHECKS)/cases/$$(basename $$case); \
		rm -rf $$out && mkdir -p $$out; \
		sh scripts/four_state.sh patch $$case $$out || exit 1; \
		status=0; \
		$(call simulate,tests/xcheck_tb.sv $(SRAM_MODELS) $$out/rtl/*.v,$(RTL_CELL_MODELS),xcheck_tb,$(SIM_SEED),$$out/log,,$(RANDOM_START)) || status=$$?; \
		sh scripts/four_state.sh expect $$out/log $$status "$$(cat $$case/expect)" > $$out/expect.log || { cat $$out/expect.log; exit 1; }; \
		echo "$$case: failed as it must"; cat $$out/expect.log; \
	done
	@for case in tests/cases/virus_macros_*; do \
		out=$(CHECKS)/cases/$$(basename $$case); \
		rm -rf $$out && mkdir -p $$out; \
		$(call simulate,$(VIRUS_SOURCES) +test=virus $$(cat $$case/plusargs),$(RTL_CELL_MODELS),virus_macros_tb,$(SIM_SEED),$$out/log,,,zero) || true; \
		sh scripts/virus_macros.sh expect $$out/log "$$(cat $$case/expect)" > $$out/expect.log || { cat $$out/expect.log; exit 1; }; \
		echo "$$case: failed as it must"; cat $$out/expect.log; \
	done
	@for case in tests/cases/scan_shift_*; do \
		out=$(CHECKS)/cases/$$(basename $$case); \
		rm -rf $$out && mkdir -p $$out; \
		python3 scripts/scan_shift.py prepare $(SCAN_NETLIST) $$out --case $$case/ties > $$out/prepare.log || { cat $$out/prepare.log; exit 1; }; \
		status=0; \
		$(call simulate,tests/scan_shift_tb.sv $$out/netlist.v $(SRAM_MODELS) +chains=$$out/chains.hex,$(NETLIST_CELL_MODELS),scan_shift_tb,$(SIM_SEED),$$out/log,netlist) || status=$$?; \
		python3 scripts/scan_shift.py expect $$out/log $$status $$case/ties > $$out/expect.log || { cat $$out/expect.log; exit 1; }; \
		echo "$$case: failed as it must"; grep -m1 'case ties' $$out/prepare.log; cat $$out/expect.log; \
	done

# the testbench's reset run on a netlist in the simulator, where the sign-off command's netlist simulation of
# release 1.3's netlists reads the test mode bypass of the APB reset synchronizer wrongly (tool notes); the
# clock runs at 0.995 ns as in the 1,000 MHz configuration, and RESET_EDIT names a sed script for a bad input
RESET_NETLIST ?= $(BUILD)/final/ptw.v
RESET_OUT ?= $(CHECKS)/reset_netlist
RESET_EDIT ?=
reset-netlist: $(RESET_NETLIST)
	rm -rf $(RESET_OUT) && mkdir -p $(RESET_OUT)
	sed -E 's/^([[:space:]]*[A-Za-z0-9]+)_ASAP7_75t_(L|SL)([[:space:]])/\1_ASAP7_75t_R\3/' $(RESET_NETLIST) \
		$(if $(RESET_EDIT),| sed -f $(RESET_EDIT)) > $(RESET_OUT)/netlist.v
	status=0; \
	$(call simulate,tb/ptw_tb_pkg.sv tb/ptw_ref_model.sv tb/ptw_tb.sv $(RESET_OUT)/netlist.v $(SRAM_MODELS) +test=reset +period_ns=0.995,$(NETLIST_CELL_MODELS),ptw_tb,$(SIM_SEED),$(RESET_OUT)/log,netlist,ptw) || status=$$?; \
	grep -E '^(ERROR|BENCH)' $(RESET_OUT)/log | tail -3; \
	[ $$status -eq 0 ] && [ "$$(grep -c '^ERROR' $(RESET_OUT)/log)" -eq 0 ] && [ "$$(tail -n 20 $(RESET_OUT)/log | grep -c '^BENCH PASS')" -ge 1 ]

# the reset check on its bad input: the final netlist with the test mode input cut must fail
check-cases-reset:
	@for case in tests/cases/reset_netlist_*; do \
		if $(MAKE) -s reset-netlist RESET_EDIT=$$case/edit.sed RESET_OUT=$(CHECKS)/$$(basename $$case) > $(BUILD)/$$(basename $$case).log 2>&1; \
		then echo "$$case: passed, but must fail"; exit 1; \
		elif grep -q '^ERROR.*test_mode high' $(CHECKS)/$$(basename $$case)/log; \
		then echo "$$case: failed as it must"; grep -m2 '^ERROR' $(CHECKS)/$$(basename $$case)/log; \
		else echo "$$case: failed for another reason"; tail -5 $(BUILD)/$$(basename $$case).log; exit 1; fi; \
	done

# the register unit with both reset synchronizers, probed inside: core_rdata and core_error hold from the
# core's acknowledge until the APB access ends, for a read across a core reset of 2 clk cycles whose start is
# swept over the access; REGS_ANSWER_RTL names another copy of the RTL for a bad input
REGS_ANSWER_RTL ?= rtl
REGS_ANSWER_OUT ?= $(CHECKS)/regs_answer
regs-answer:
	rm -rf $(REGS_ANSWER_OUT) && mkdir -p $(REGS_ANSWER_OUT)
	status=0; \
	$(call simulate,tests/regs_answer_tb.sv $(addprefix $(REGS_ANSWER_RTL)/,ptw_regs.v ptw_reset_sync.v ptw_sync.v),,regs_answer_tb,$(SIM_SEED),$(REGS_ANSWER_OUT)/log) || status=$$?; \
	grep -E '^(ERROR|FATAL|PROBE)' $(REGS_ANSWER_OUT)/log | tail -3; \
	[ $$status -eq 0 ] && ! grep -q -E '^(ERROR|FATAL)' $(REGS_ANSWER_OUT)/log && grep -q '^PROBE PASS' $(REGS_ANSWER_OUT)/log

# the probe on its bad input: the register unit that answers a request again after a core reset must fail
# on a changed answer
check-cases-regs:
	@for case in tests/cases/regs_answer_*; do \
		out=$(CHECKS)/cases/$$(basename $$case); \
		rm -rf $$out && mkdir -p $$out; \
		sh scripts/four_state.sh patch $$case $$out || exit 1; \
		if $(MAKE) -s regs-answer REGS_ANSWER_RTL=$$out/rtl REGS_ANSWER_OUT=$$out/probe > $$out/make.log 2>&1; \
		then echo "$$case: passed, but must fail"; exit 1; \
		elif grep '^ERROR' $$out/probe/log | grep -q -F -- "$$(cat $$case/expect)"; \
		then echo "$$case: failed as it must"; grep -m2 '^ERROR' $$out/probe/log; tail -n 2 $$out/probe/log; \
		else echo "$$case: failed for another reason"; tail -5 $$out/make.log; exit 1; fi; \
	done
