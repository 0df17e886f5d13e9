# the simulator run of the receive-latency probe, on the testbench's workload
LATENCY_SIM = $(POPPY) sim --top receive_latency_probe --seed 1 --threads $(THREADS) --build-threads $(THREADS) \
  +test=workload +seed=1
