# SCAN SHIFT SIMULATION
# Four states from an unknown start, with the cell models' timing checks and paths off. The script adds the
# file list, the top and the chains' plusargs.
SCAN_SIM = poppy sim -nospecify --threads 4 --seed 1

# FOUR-STATE RESET RUN
# Every register and memory starts unknown; no control output may stay unknown after reset.
FOURSTATE_SIM = poppy sim --threads 4 --seed 1
