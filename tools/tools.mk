# Team tool commands

# Synthesis reads its settings from SYNTH_* variables in the environment
SYNTHESIZE = gatesyn tools/synth.tcl

# Layout runs one flow script in one session
LAYOUT = laypnr -exit

# Equivalence runs one job file from the folder that holds it
EQUIVALENCE = eqcheck --config

# Reference netlist for equivalence, from the RTL
REFERENCE = gatesyn ref --threads $(THREADS)

# Four-state simulation compiles and runs at once, on one thread so runs repeat
SIM = poppy sim --threads 1 --build-threads 1
