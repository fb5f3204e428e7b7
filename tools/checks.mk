# SIMULATION
# poppy runs four-state from X. Netlists run with the kit's cell models and
# no specify blocks. Exit status 1 on $error or a failed assertion.
simulate_rtl = $(SIMULATOR) sim --threads $(CHECK_THREADS) --top $(1) -f $(2)
simulate_netlist = $(SIMULATOR) sim --threads $(CHECK_THREADS) -nospecify --top $(1) -f $(2)
