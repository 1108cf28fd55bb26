ECO_PATCH ?= eco/eco1/rtl.patch
ECO_TB_PATCH ?= eco/eco1/tb.patch
ECO_ANCHORS ?= eco/eco1/anchors
ECO1 := $(BUILD)/eco1

# the wires of each anchor line ("FILE WIRE") get a keep attribute on their declaration; $(1) folder holding rtl/
keep_anchors = while read file wire; do \
		sed -i -E "s/^([[:space:]]*)(wire([[:space:]]*\[[^]]*\])?[[:space:]]+$$wire[[:space:]]*[;=])/\1(* keep *) \2/" $(1)/$$file || exit 1; \
		test "$$(grep -c -E "^[[:space:]]*\(\* keep \*\) wire([[:space:]]*\[[^]]*\])?[[:space:]]+$$wire[[:space:]]*[;=]" $(1)/$$file)" = 1 \
			|| { echo "anchor $$wire: no single declaration in $$file"; exit 1; }; \
	done < $(ECO_ANCHORS)

# sources in the order of the frozen build; $(1) folder holding rtl/
eco_sources = $$(ls $(1)/rtl/*.v | LC_ALL=C sort)

.PHONY: eco1-src eco1-synth eco1-anchored eco1-patch eco1-except eco1-check-except

# patched copy of the sources
eco1-src: $(ECO1)/src/patched
$(ECO1)/src/patched: $(ECO_PATCH) $(wildcard $(ECO_TB_PATCH)) $(wildcard rtl/* tb/* models/*)
	rm -rf $(ECO1)/src && mkdir -p $(ECO1)/src
	cp -r rtl tb models $(ECO1)/src
	patch -p1 -s --no-backup-if-mismatch -d $(ECO1)/src < $(ECO_PATCH)
	if test -f $(ECO_TB_PATCH); then patch -p1 -s --no-backup-if-mismatch -d $(ECO1)/src < $(ECO_TB_PATCH); fi
	touch $@

# reference netlist of the patched RTL
eco1-synth: $(ECO1)/synth/ptw.v
$(ECO1)/synth/ptw.v: $(ECO1)/src/patched $(SDC) tools/synth.tcl
	rm -rf $(@D) && mkdir -p $(@D)
	$(call synthesize,$(@D),$(WALKERS),$(call eco_sources,$(ECO1)/src))

# frozen and patched RTL with the anchors kept, built one after the other
eco1-anchored: $(ECO1)/anchored_old/ptw.v $(ECO1)/anchored_new/ptw.v
$(ECO1)/anchored_old/ptw.v: $(wildcard rtl/*) $(ECO_ANCHORS) $(SDC) tools/synth.tcl | $(ECO1)/synth/ptw.v
	rm -rf $(@D) && mkdir -p $(@D)/src
	cp -r rtl $(@D)/src/rtl
	$(call keep_anchors,$(@D)/src)
	$(call synthesize,$(@D),$(WALKERS),$(call eco_sources,$(@D)/src))

$(ECO1)/anchored_new/ptw.v: $(ECO1)/src/patched $(ECO_ANCHORS) $(SDC) tools/synth.tcl | $(ECO1)/anchored_old/ptw.v
	rm -rf $(@D) && mkdir -p $(@D)/src
	cp -r $(ECO1)/src/rtl $(@D)/src/rtl
	$(call keep_anchors,$(@D)/src)
	$(call synthesize,$(@D),$(WALKERS),$(call eco_sources,$(@D)/src))

# netlist edits of the functional patch on the released layout
eco1-patch: $(ECO1)/patch/edits.tcl
# each round matches, simulates and then proves the patched netlist against the anchored new one, register by
# register; a case that the proof finds joins the patterns of the next round, and only a proved patch is written
$(ECO1)/patch/edits.tcl: scripts/eco_patch.py tools/eco_proof.py $(ECO1)/anchored_old/ptw.v $(ECO1)/anchored_new/ptw.v \
		$(BUILD)/final/ptw.v $(ECO_ANCHORS)
	rm -rf $(@D) && mkdir -p $(@D)
	python3 scripts/eco_patch.py --old $(ECO1)/anchored_old/ptw.v --new $(ECO1)/anchored_new/ptw.v \
		--layout $(BUILD)/final/ptw.v --anchors $(ECO_ANCHORS) --prefix eco1_ --hold scan_en=0 --skip-port 'scan_out*' \
		--near --rounds 12 --prove "$(eco_prove)" --proof-dir $(@D)/proof --patched $(@D)/patched.v \
		--edits $@.part --report $(@D)/report.txt $(CELL_LIBS) $(MACRO_LIBS) > $(@D)/log 2>&1 \
		|| { tail -30 $(@D)/log; false; }
	mv $@.part $@
	cat $(@D)/report.txt

# released cells that the patch removes, in the form of the frozen table's exceptions; the committed copy in signoff/
# must equal the one built, so that the sign-off configuration excuses exactly these cells
ECO1_EXCEPT := signoff/ptw_eco1.except.toml
eco1-except: $(ECO1)/patch/except.toml
$(ECO1)/patch/except.toml: $(ECO1)/patch/edits.tcl
	{ echo "# released cells that ECO 1 removes, written by make eco1-except from the patch's edits"; \
	  echo "[frozen]"; \
	  echo 'reason = "gates and buffers of the old logic of the changed endpoints, left without a load by the patch and deleted"'; \
	  echo "except = ["; \
	  sed -n 's/^eco_remove {\(.*\)}$$/  "\1",/p' $< | LC_ALL=C sort; \
	  echo "]"; } > $@

eco1-check-except: $(ECO1)/patch/except.toml
	cmp $(ECO1)/patch/except.toml $(ECO1_EXCEPT) || { diff $(ECO1)/patch/except.toml $(ECO1_EXCEPT) | head; false; }
