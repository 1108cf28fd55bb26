# command line of simulation (poppy), four-state

# $(1) sources and plusargs, $(2) cell model libraries, $(3) top, $(4) seed, $(5) log, $(6) non-empty for a netlist (cell timing off),
# $(7) modules that start from a random two-state value drawn from the seed, $(8) non-empty for registers
# and memories that start at 0
simulate = poppy sim $(1) $(addprefix -v ,$(2)) --top $(3) --seed $(4) --threads 4 $(if $(6),-nospecify) $(if $(7),--two-state=random:$(4) $(addprefix --two-state-module ,$(7))) $(if $(8),--x-initial 0) > $(5) 2>&1
