# GATE-LEVEL SIMULATION
# tb/gates.mk calls simulate_gates with the file list, the top, the plusargs and the log. The
# simulator runs the netlist in four states from X, and exits 1 on $error or $fatal.
GATES_SIMULATOR := poppy
GATES_SIM_THREADS ?= 4

simulate_gates = $(GATES_SIMULATOR) sim -f $(1) --top $(2) --seed 1 --threads $(GATES_SIM_THREADS) \
  --build-threads $(GATES_SIM_THREADS) --timescale 1ns/1ps $(3) > $(4) 2>&1
