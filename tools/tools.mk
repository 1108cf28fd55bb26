# command lines of synthesis (gatesyn), layout (laypnr), equivalence (eqcheck) and simulation (poppy)

# $(1) output folder, $(2) WALKERS or empty for the RTL's default, $(3) RTL files
synthesize = gatesyn tools/synth.tcl $(1) $(or $(2),default) $(3) > $(1)/log 2>&1

# $(1) stage script, $(2) input database, $(3) output folder, $(4) netlist
layout = STAGE_IN=$(2) STAGE_OUT=$(3) NETLIST=$(4) HOLD_REPAIR_HOOK=$(hold_repair_hook) laypnr -exit flow/$(1).tcl > $(3)/log 2>&1

# the hold repair of the layout stages, to the margin and no further
hold_repair_hook := tools/hold_repair.tcl

# warnings that mean a constraint or setting matched nothing; $(1) log
check_layout_log = ! grep -E 'STA-0(363|366|367|368|369|471|472|473|474)|ORD-2005|not found\.' $(1)

# $(1) reference file, $(2) WALKERS, $(3) RTL files, $(4) libraries
reference = gatesyn ref --top ptw $(foreach lib,$(4),--lib $(lib)) $(if $(2),-G WALKERS=$(2)) --remove-port scan_out -o $(1) $(3) > $(1).log 2>&1

# $(1) real folder with in/ holding ref.v, ref.v.boxes, net.v and stages/, $(2) libraries
equivalence = sed -e "s|@LIBERTY@|$(call quoted_list,$(2))|" tools/equivalence.yaml > $(1)/job.yaml && cd $(1) && eqcheck --config job.yaml > log 2>&1


empty :=
space := $(empty) $(empty)
comma := ,
quoted_list = $(subst $(space),$(comma)$(space),$(strip $(foreach item,$(1),'$(item)')))
