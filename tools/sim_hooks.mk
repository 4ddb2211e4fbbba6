# Simulator and timer commands of the project's own checks

# Threads of each check run
CHECK_THREADS ?= 4

# Four-state netlist simulation with zero-delay cells
CHECK_SIMULATOR := $(SIM) sim -nospecify --threads $(CHECK_THREADS)

# SAIF activity of one scope from a time in ps to the end of the run ({file} {scope} {from_ps})
CHECK_ACTIVITY := --activity {file} --activity-scope {scope} --activity-from {from_ps}

# Tcl script in the router's timer ({script} {log})
CHECK_TIMER := $(PNR) -threads $(CHECK_THREADS) -exit -log {log} {script}

# Testbench on the RTL in four states, in the bench's timescale, on four threads at most
BENCH_SIMULATOR := $(SIM) sim -nospecify --threads 4 --timescale 1ns/1ps
