# Sassafras-MIE build: synthesis, physical flow, model and testbench

.DEFAULT_GOAL := help

-include tools/synth.mk
-include tools/flow.mk
-include murphi/model.mk
-include tb/bench.mk
-include checks/checks.mk

.PHONY: help
help:
	@echo "Physical flow, for LEVEL in mie_slice, mie_version, mie_top:"
	@echo "  make floorplan-LEVEL      floorplan, macros, scan flops and power grid"
	@echo "  make place-LEVEL          placement, scan chains and timing repair"
	@echo "  make check-LEVEL          placement checks, slack per clock and floorplan targets"
	@echo "  make groute-LEVEL         trial global route of the placement"
	@echo "  make image-LEVEL          picture of the placement"
	@echo "  make abstract-LEVEL       LEF and Liberty views of a partition for the top"
	@echo "  make flow-ci              the slice through its checks, and the floorplan check on a faulty DEF"
	@echo "  make test-place-check     the placement check on an SDC line that names nothing"
	@echo "  make cts-LEVEL            clock tree and the timing repair after it"
	@echo "  make grt-LEVEL            global route"
	@echo "  make route-LEVEL          detailed route"
	@echo "  make final-LEVEL          final database, DEF, GDS and netlist under build/LEVEL/final"
	@echo "  make early-LEVEL          early sign-off of a placed level"
	@echo "  make test-place-faults    the placement checks on an unconnected supply, a bad macro and a miswired scan enable"
	@echo "Synthesis and equivalence: make synth-LEVEL, make eqcheck-LEVEL"
	@echo "Testbench: make bench (Verilator and four-state), make model-test, make vectors"
	@echo "Protocol models: make model (outside CI)"
	@echo "Own checks (scan shift, reset from X, SLVT, utilization, channels, clocks, flat timing): make checks"
	@echo "The same checks on bad inputs, each of which must fail: make test-checks"
	@echo "Checks of every landing: make ci"

# checks of every landing; the last line counts passed and failed steps
.PHONY: ci
ci:
	scripts/ci.sh
