# netlist and RTL simulations of the verification targets
NETLIST_SIM_FILES := tools/netlist_sim.sh
NETLIST_SIM = POPPY=$(POPPY) THREADS=$(THREADS) SIM_TIMEOUT=600 tools/netlist_sim.sh
