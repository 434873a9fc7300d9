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
	@echo "  make views-LEVEL          hand-off views under build/LEVEL/views: GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF, SDC"
	@echo "  make signoff              every level to GDS, the sign-off command on each, then make checks"
	@echo "  make signoff-LEVEL        the sign-off command on one level, into build/signoff/LEVEL"
	@echo "  make power-sources        the top's supply feed points in its sign-off configuration"
	@echo "  make layout-images        pictures of the final layouts under doc/images"
	@echo "  make test-place-faults    the placement checks on an unconnected supply, a bad macro and a miswired scan enable"
	@echo "Synthesis and equivalence: make synth-LEVEL, make eqcheck-LEVEL"
	@echo "Testbench: make bench (Verilator and four-state), make model-test, make vectors"
	@echo "Protocol models: make model (outside CI)"
	@echo "Own checks (scan shift, reset from X, SLVT, utilization, channels, clocks, flat timing): make checks"
	@echo "The same checks on bad inputs, each of which must fail: make test-checks"
	@echo "Checks of every landing: make ci"

# Whole sign-off: every level from the committed files to GDS and its
# hand-off views, then the sign-off command on each level, one at a time,
# each into its own folder build/signoff/LEVEL, and then the project's own
# checks, which read those folders. Every level runs even if one fails.
SIGNOFF_COMMAND ?= signoff
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=
SIGNOFF_LEVELS := mie_slice mie_version mie_top

.PHONY: signoff $(addprefix signoff-,$(SIGNOFF_LEVELS))
signoff: $(addprefix views-,$(SIGNOFF_LEVELS))
	@status=0; \
	for level in $(SIGNOFF_LEVELS); do $(MAKE) --no-print-directory signoff-$$level || status=1; done; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	exit $$status

$(addprefix signoff-,$(SIGNOFF_LEVELS)): signoff-%: views-%
	@mkdir -p build/signoff
	@$(SIGNOFF_COMMAND) run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/$* \
	  > build/signoff/$*.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|OPEN|ERROR|SKIP) |^ +fail|^SIGNOFF" build/signoff/$*.log; \
	  [ $$status -eq 0 ] || echo "signoff-$*: not signed off (exit $$status), see build/signoff/$*.log"; \
	  exit $$status

# The top's supply feed points for sign-off, from its bump pattern (see the
# Floorplan document, Power grid) and the M9 straps of its final DEF
.PHONY: power-sources
power-sources: final-mie_top
	python3 scripts/power_sources.py --def build/mie_top/final/mie_top.def --pitch 43.2 --pad 16 --step 4 \
	  --rail VDD=21.6 --rail VSS=43.2 --config signoff/mie_top.toml

# Pictures of the final layouts for the documents, cells coloured by unit
LAYOUT_VIEW_LEFS = $(foreach part,mie_slice mie_version,--lef build/$(part)/views/$(part).lef)

.PHONY: layout-images
layout-images: $(addprefix final-,$(SIGNOFF_LEVELS))
	for level in $(SIGNOFF_LEVELS); do \
	  python3 flow/scripts/place_image.py --level $$level \
	    $$( [ $$level = mie_top ] && echo "$(LAYOUT_VIEW_LEFS)" ) \
	    --def build/$$level/final/$$level.def --width 600 doc/images/$${level}_final.png || exit 1; \
	done

# checks of every landing; the last line counts passed and failed steps
.PHONY: ci
ci:
	scripts/ci.sh
