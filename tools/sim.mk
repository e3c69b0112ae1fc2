# Simulator commands for the scan shift and X checks

# Netlist with the kit's cell models, untimed
SCAN_SIM_RUN = $(SIM) sim -f "$$SIM_FILES" --top scan_shift_tb --seed 1 +define+FUNCTIONAL -nospecify --threads 4

# RTL in four states, registers from X
XCHECK_SIM_RUN = $(SIM) sim -f "$$SIM_FILES" --top xcheck_tb --seed "$$SIM_SEED" +define+FUNCTIONAL \
  --timescale 1ns/1ps -nospecify --threads 4
