# Simulator commands for the scan shift, X and memory fault checks

# Netlist with the kit's cell models, untimed
SCAN_SIM_RUN = $(SIM) sim -f "$$SIM_FILES" --top scan_shift_tb --seed 1 +define+FUNCTIONAL -nospecify --threads 4

# RTL in four states, registers from X
XCHECK_SIM_RUN = $(SIM) sim -f "$$SIM_FILES" --top xcheck_tb --seed "$$SIM_SEED" +define+FUNCTIONAL \
  --timescale 1ns/1ps -nospecify --threads 4

# Memory self-test with one SRAM fault a run, all runs of a level on one compile
FAULT_SIM_RUN = $(SIM) batch --plain -f "$$SIM_FILES" --top mbist_faults_tb +define+FUNCTIONAL --timescale 1ns/1ps \
  -nospecify --lanes "$$SIM_LANES" --out "$$SIM_OUT" --timeout "$$SIM_TIMEOUT" -j 4 --threads 1 --build-threads 4

# Top-level bench on a netlist with the kit's cell models, untimed
BENCH_SIM_RUN = $(SIM) sim -f "$$SIM_FILES" --top golconda_abd_tb --top bench_sram_fill --seed 1 +define+FUNCTIONAL -nospecify \
  --timescale 1ns/1ps --threads 4
