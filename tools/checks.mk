# Tool commands behind the project's own checks (checks/checks.mk)

CHECKS_THREADS ?= 4

# OpenROAD Tcl in the router: $1 script, $2 log; settings come in the environment
CHECKS_TCL_RUN = laypnr -exit -no_init -no_splash -threads $(CHECKS_THREADS) $1 > $2 2>&1

# four-state simulation: $1 file list, $2 top module, $3 log. Netlists run
# without their specify blocks, which also passes the models' delayed nets
# straight through.
CHECKS_SIMULATE = poppy sim -f $1 --top $2 --timescale 1ns/1ps --threads 2 --build-threads 2 -nospecify > $3 2>&1
