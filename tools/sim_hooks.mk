# Simulator and timer commands of the project's own checks

# Four-state netlist simulation with zero-delay cells, on four threads at most
CHECK_SIMULATOR := $(SIM) sim -nospecify --threads 4

# SAIF activity of one scope from a time in ps to the end of the run ({file} {scope} {from_ps})
CHECK_ACTIVITY := --activity {file} --activity-scope {scope} --activity-from {from_ps}

# Tcl script in the router's timer on four threads ({script} {log})
CHECK_TIMER := $(PNR) -threads 4 -exit -log {log} {script}

# Testbench on the RTL in four states, in the bench's timescale, on four threads at most
BENCH_SIMULATOR := $(SIM) sim -nospecify --threads 4 --timescale 1ns/1ps
