# Simulator for the own checks

# Gate-level runs
# The check scripts fill in the braces. The kit's cell models time nothing
# (their specify blocks hold zero delays), so they run with the blocks off,
# in four states and from X. The RTL has no timescale of its own and takes
# the testbench's.
export GATE_SIM = poppy sim -f {files} --top {top} --timescale 1ns/1ps -nospecify \
	--threads $(SIM_THREADS) --build-threads $(SIM_THREADS) {args}
export GATE_SIM_DUMP = -vcd {dump}
SIM_THREADS ?= 4
