# ---------------------------------------------------------------------------
# checks_tools.mk : simulator and timer commands of the project's checks
# ---------------------------------------------------------------------------
# The check scripts take these commands as templates: {top} is the root
# module and {files} a file list. Cell models run without their specify
# blocks, so netlists are simulated with zero delay from X.

CHECK_THREADS  := 2

CHECK_SIMULATE ?= $(POPPY) sim --top {top} -f {files} --timescale 1ns/1ps -nospecify \
                  --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)

# The same run, counting the activity of every net below {scope} from
# {from_ps} (in ticks of 1 ps) to the run's end, written as SAIF to {activity}.
CHECK_SIMULATE_ACTIVITY ?= $(CHECK_SIMULATE) --activity {activity} --activity-scope {scope} \
                           --activity-from {from_ps}

# Timing and power analysis run under OpenROAD's command line.
CHECK_TIMER    ?= $(ROUTER_EXE) -no_splash -threads $(CHECK_THREADS) -exit

# Flat timing runs in OpenSTA: the router's own timer did not find the
# partition instances, whose names hold escaped brackets, for read_spef -path.
FLAT_TIMER     ?= sta -no_init -no_splash -threads $(CHECK_THREADS) -exit
