# simulator command lines of the project's own checks, as templates that the scripts fill in
# The time scale is forced to 1ns/1ps in every file, since the kit's cell models set
# 10 ps steps that would round the testbench clock. Times given to the simulator are
# then in ps.
OWN_SIM_THREADS ?= 3
own_sim = $(POPPY) sim --timescale-override 1ns/1ps --threads $(OWN_SIM_THREADS) --top {top} {files}
own_sim_netlist = -nospecify
own_sim_activity = --activity {file} --activity-scope {scope} --activity-from {start_ps} -timeout {end_ps}
