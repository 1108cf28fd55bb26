ECO1_SRC := $(BUILD)/eco1/src
ECO1_CHECKS := $(BUILD)/eco1/checks

.PHONY: eco1-design eco1-function eco1-four-state eco1-virus-macros eco1-a21-frozen eco1-image

# design description of the patched copy, for its sign-off configuration
eco1-design: $(ECO1_SRC)/design.json
$(ECO1_SRC)/design.json: design.json $(ECO1_SRC)/patched
	sed -e 's|"rtl/|"$(ECO1_SRC)/rtl/|; s|"tb/|"$(ECO1_SRC)/tb/|' design.json > $@

# function checks of the sign-off command on the patched copy
eco1-function: $(ECO1_SRC)/design.json
	signoff run signoff/ptw_eco1.toml -D build=$(BUILD) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/eco1_function

# four-state and virus activity checks on the patched RTL and bench
eco1-four-state: $(ECO1_SRC)/patched
	$(MAKE) four-state RTL_DIR=$(ECO1_SRC)/rtl CHECKS=$(ECO1_CHECKS)

eco1-virus-macros: $(ECO1_SRC)/patched
	$(MAKE) virus-macros RTL_DIR=$(ECO1_SRC)/rtl CHECKS=$(ECO1_CHECKS) \
		VIRUS_SOURCES="$(addprefix $(ECO1_SRC)/tb/,ptw_tb_pkg.sv ptw_ref_model.sv ptw_tb.sv) tests/virus_macros_tb.sv $(SRAM_MODELS) $(sort $(wildcard $(ECO1_SRC)/rtl/*.v))"

# the patched bench's basic run on the frozen RTL must report the second read of a line that waits for its install
eco1-a21-frozen: $(ECO1_SRC)/patched
	rm -rf $(ECO1_CHECKS)/a21_frozen && mkdir -p $(ECO1_CHECKS)/a21_frozen
	$(call simulate,$(addprefix $(ECO1_SRC)/tb/,ptw_tb_pkg.sv ptw_ref_model.sv ptw_tb.sv) $(SRAM_MODELS) $(RTL) +test=basic,$(RTL_CELL_MODELS),ptw_tb,$(SIM_SEED),$(ECO1_CHECKS)/a21_frozen/log,,,zero) || true
	grep -E '^ERROR|^BENCH (PASS|FAIL)' $(ECO1_CHECKS)/a21_frozen/log
	grep -q '^BENCH FAIL' $(ECO1_CHECKS)/a21_frozen/log
	grep -q '^ERROR basic cycle [0-9]*: A21 duplicate read' $(ECO1_CHECKS)/a21_frozen/log
	! grep '^ERROR' $(ECO1_CHECKS)/a21_frozen/log | grep -v -q 'A21 duplicate read\|two entries for line\|further errors not printed'

# picture of the patched layout for the README
eco1-image: $(ECO1_FINAL)/ptw.odb flow/image.tcl
	IMAGE_DEF=$(abspath $(ECO1_FINAL)/ptw.def) IMAGE_PNG=$(abspath $(ECO1_FINAL)/ptw.png) QT_QPA_PLATFORM=offscreen \
		openroad -exit flow/image.tcl > $(ECO1_FINAL)/image.log 2>&1 || { tail -5 $(ECO1_FINAL)/image.log; false; }
	convert $(ECO1_FINAL)/ptw.png -resize 1022x runs/ptw_eco1_routed.png
