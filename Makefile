# Sassafras-MIE build: synthesis, physical flow, model and testbench

.DEFAULT_GOAL := help

-include tools/synth.mk
-include eco/eco.mk
-include tools/flow.mk
-include tools/eco.mk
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
	@echo "  make signoff              every level of both revisions to GDS, the sign-off command on each (partitions first), then make checks and checks-eco"
	@echo "  make release              after make signoff: the sign-off command's release run of each configuration, into build/signoff-release/NAME"
	@echo "  make signoff-NAME         the sign-off command on one level, LEVEL or LEVEL_eco, into build/signoff/NAME"
	@echo "  make power-sources        the top's supply feed points in its sign-off configuration"
	@echo "  make layout-images        pictures of the final layouts under doc/images"
	@echo "  make layout-image-eco     the cells that the ECO changed in the slice, under doc/images"
	@echo "  make census               cells of each final layout by origin, and the top's repair cells by bus"
	@echo "  make handoff              the views that chip integration takes, per revision, under build/handoff"
	@echo "  make test-place-faults    the placement checks on an unconnected supply, a bad macro and a miswired scan enable"
	@echo "ECO revision: make eco-LEVEL, views-eco-LEVEL and mode_sdc-eco-LEVEL for mie_slice and mie_top, make handoff-eco"
	@echo "Synthesis and equivalence: make synth-LEVEL, make eqcheck-LEVEL"
	@echo "Testbench: make bench (Verilator and four-state), make bench-own (project cases, tb/own), make test-bench-own-fault, make model-test, make vectors"
	@echo "Protocol models: make model (outside CI)"
	@echo "Own checks (scan shift, reset from X, SLVT, utilization, channels, clocks, flat timing): make checks"
	@echo "The same checks on the ECO revision's levels, where the ECO changes them: make checks-eco"
	@echo "The same checks on bad inputs, each of which must fail: make test-checks"
	@echo "Checks of every landing: make ci"

# Whole sign-off: every level of both revisions from the committed files to
# GDS and its hand-off views, then the sign-off command on each, each into
# its own folder build/signoff/NAME, and then the project's own checks of
# each revision, which read those folders. The partitions are judged while
# the tops are built, and each top only after its partitions, on the same GDS
# files, since its levels check compares them with the partitions' reports.
# Every run goes on even if another fails. The two tops are judged side by
# side, with 8 and 6 cores, since the deck's windows are most of their time.
# SIGNOFF_ARGS=--record writes each run's figures to runs/signoff.csv.
SIGNOFF_COMMAND ?= signoff
SIGNOFF_JOBS ?= 4
SIGNOFF_JOBS_mie_top ?= 8
SIGNOFF_JOBS_mie_top_eco ?= 6
SIGNOFF_PARALLEL ?= 4
SIGNOFF_ARGS ?=
SIGNOFF_LEVELS := mie_slice mie_version mie_top
SIGNOFF_ECO_LEVELS := mie_slice_eco mie_top_eco
SIGNOFF_RUNS := $(SIGNOFF_LEVELS) $(SIGNOFF_ECO_LEVELS)
SIGNOFF_STATUS := $(foreach run,$(SIGNOFF_RUNS),build/signoff/$(run).status)
SIGNOFF_SUMMARY = grep -E "^(PASS|FAIL|OPEN|ERROR|SKIP) |^ +fail|^SIGNOFF" build/signoff/$1.log; \
  [ "$$(cat build/signoff/$1.status 2>/dev/null)" = 0 ] || { echo "signoff-$1: not signed off, see build/signoff/$1.log"; exit 1; }

.PHONY: signoff $(addprefix signoff-,$(SIGNOFF_RUNS))
signoff:
	@status=0; \
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_PARALLEL) SIGNOFF_WHOLE=1 ECO_AFTER_BASE=1 $(SIGNOFF_STATUS) || status=1; \
	for level in $(SIGNOFF_RUNS); do \
	  echo "== $$level"; ( $(call SIGNOFF_SUMMARY,$$level) ) || status=1; \
	done; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	$(MAKE) --no-print-directory -k checks-eco || status=1; \
	exit $$status

$(addprefix signoff-,$(SIGNOFF_RUNS)): signoff-%: build/signoff/%.status
	@$(call SIGNOFF_SUMMARY,$*)

# What each run reads: a level's views, and for the ECO revision also the
# patched RTL and testbench that its design files name
SIGNOFF_INPUTS_mie_slice_eco = views-eco-mie_slice build/eco/rtl.applied build/eco/tb.applied
SIGNOFF_INPUTS_mie_top_eco = views-eco-mie_top build/eco/rtl.applied build/eco/tb.applied
$(foreach run,$(SIGNOFF_RUNS),$(eval build/signoff/$(run).status: $(or $(SIGNOFF_INPUTS_$(run)),views-$(run))))

# the exit status of a run; the target itself never fails
$(SIGNOFF_STATUS): build/signoff/%.status: FORCE
	@mkdir -p build/signoff && rm -f $@
	@echo "signoff: $* started $$(date -u +%H:%M:%S)"
	@$(SIGNOFF_COMMAND) run signoff/$*.toml -j $(or $(SIGNOFF_JOBS_$*),$(SIGNOFF_JOBS)) $(SIGNOFF_ARGS) --out build/signoff/$* \
	  > build/signoff/$*.log 2>&1; echo $$? > $@
	@echo "signoff: $* ended $$(date -u +%H:%M:%S): $$(tail -1 build/signoff/$*.log)"

# The ECO runs' frozen checks start from the base's final DEFs.
ifdef SIGNOFF_WHOLE
build/signoff/mie_top.status: build/signoff/mie_slice.status build/signoff/mie_version.status
build/signoff/mie_slice_eco.status: final-mie_slice
build/signoff/mie_top_eco.status: build/signoff/mie_slice_eco.status build/signoff/mie_version.status final-mie_top
endif

# Release runs: the sign-off command with its release bars on each
# configuration, on the build and the records of a finished make signoff,
# each into build/signoff-release/NAME. A release run compares its figures
# with the rows of runs/signoff.csv, so it cannot record them itself, and the
# tops' levels checks read the partitions' runs under build/signoff.
RELEASE_JOBS ?= 4
RELEASE_JOBS_mie_top ?= 8
RELEASE_JOBS_mie_top_eco ?= 6
RELEASE_STATUS := $(foreach run,$(SIGNOFF_RUNS),build/signoff-release/$(run).status)

.PHONY: release
release:
	@status=0; \
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_PARALLEL) $(RELEASE_STATUS) || status=1; \
	for run in $(SIGNOFF_RUNS); do \
	  echo "== $$run"; grep -E "^(PASS|FAIL|OPEN|ERROR) |^ +fail|^SIGNOFF" build/signoff-release/$$run.log || status=1; \
	  [ "$$(cat build/signoff-release/$$run.status 2>/dev/null)" = 0 ] || status=1; \
	done; \
	exit $$status

$(RELEASE_STATUS): build/signoff-release/%.status: FORCE
	@mkdir -p build/signoff-release && rm -f $@
	@echo "release: $* started $$(date -u +%H:%M:%S)"
	@$(SIGNOFF_COMMAND) run signoff/$*.toml -j $(or $(RELEASE_JOBS_$*),$(RELEASE_JOBS)) --release \
	  --out build/signoff-release/$* > build/signoff-release/$*.log 2>&1; echo $$? > $@
	@echo "release: $* ended $$(date -u +%H:%M:%S): $$(tail -1 build/signoff-release/$*.log)"

# Views that chip integration takes, for each revision, under
# build/handoff/REVISION: the top's merged GDS, LEF and Liberty at SS, TT
# and FF, the netlists of the top and the partitions, their parasitics per
# corner and an SDC per mode that stands alone. One set of RC rules serves
# every corner, so each level's parasitics are one extraction under three
# names.
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift

# $1 revision, $2 the top's build folder, $3 the partitions' build folders,
# each named after its level
define handoff_copy
	rm -rf build/handoff/$1 && mkdir -p build/handoff/$1
	cp $2/views/mie_top.gds $2/views/mie_top.lef build/handoff/$1/
	for corner in $(HANDOFF_CORNERS); do cp $2/views/mie_top_$$corner.lib build/handoff/$1/; done
	for folder in $3 $2; do \
	  level=$$(basename $$folder) && \
	  cp $$folder/views/$$level.v build/handoff/$1/ && \
	  for corner in $(HANDOFF_CORNERS); do cp $$folder/views/$$level.spef build/handoff/$1/$${level}_$$corner.spef; done && \
	  for mode in $(HANDOFF_MODES); do cp $$folder/mode_sdc/$$level.$$mode.sdc build/handoff/$1/; done \
	  || exit 1; \
	done
	python3 scripts/check_sdc_alone.py build/handoff/$1/*.sdc
	cd build/handoff/$1 && sha256sum * > ../$1.sha256 && ls -l
endef

# Both revisions in one make: the ECO stages wait for the base stages that
# they start from (ECO_AFTER_BASE, tools/eco.mk).
.PHONY: handoff handoff-base handoff-eco
handoff:
	$(MAKE) --no-print-directory ECO_AFTER_BASE=1 handoff-base handoff-eco

handoff-base: $(addprefix views-,$(SIGNOFF_LEVELS)) $(addprefix mode_sdc-,$(SIGNOFF_LEVELS))
	$(call handoff_copy,base,build/mie_top,build/mie_slice build/mie_version)

# The version partition is the same layout in both revisions.
handoff-eco: $(addprefix views-eco-,mie_slice mie_top) $(addprefix mode_sdc-eco-,mie_slice mie_top) \
  views-mie_version mode_sdc-mie_version
	$(call handoff_copy,eco,build/eco/mie_top,build/eco/mie_slice build/mie_version)

# The top's supply feed points for sign-off, from its bump pattern (see the
# Floorplan document, Power grid) and the M9 straps of its final DEF. The ECO
# top is the same layout, so both revisions' configurations get them.
.PHONY: power-sources
power-sources: final-mie_top
	for config in mie_top mie_top_eco; do \
	  python3 scripts/power_sources.py --def build/mie_top/final/mie_top.def --pitch 43.2 --pad 16 --step 4 \
	    --rail VDD=21.6 --rail VSS=43.2 --config signoff/$$config.toml || exit 1; \
	done

# Cells of each final layout by origin: synthesis, repair, clock tree and
# physical-only cells; at the top also the repair cells of each bus
CENSUS_PARTITIONS = $(addprefix --partition ,u_slice0 u_slice1 u_slice2 u_slice3 u_version)
# bounds at the top from the specification's Measured size (release 1.1)
CENSUS_BOUNDS_mie_top = --max-hold 1200 --max-placed 18000

.PHONY: census
census: $(addprefix final-,$(SIGNOFF_LEVELS))
	@mkdir -p build/census
	@for level in $(SIGNOFF_LEVELS); do \
	  echo "== $$level"; \
	  python3 scripts/cell_census.py --def build/$$level/final/$$level.def --netlist build/$$level/synth/$$level.v \
	    $$( [ $$level = mie_top ] && echo "$(CENSUS_PARTITIONS) $(CENSUS_BOUNDS_mie_top)" ) --json build/census/$$level.json || exit 1; \
	done

# Pictures of the final layouts for the documents, cells coloured by unit
LAYOUT_VIEW_LEFS = $(foreach part,mie_slice mie_version,--lef build/$(part)/views/$(part).lef)

.PHONY: layout-images layout-image-eco
layout-images: $(addprefix final-,$(SIGNOFF_LEVELS))
	for level in $(SIGNOFF_LEVELS); do \
	  python3 flow/scripts/place_image.py --level $$level \
	    $$( [ $$level = mie_top ] && echo "$(LAYOUT_VIEW_LEFS)" ) \
	    --def build/$$level/final/$$level.def --width 600 doc/images/$${level}_final.png || exit 1; \
	done

# the cells that the ECO added to the slice, or moved or resized, in red
# over the base slice's cells; it fails if no cell differs
layout-image-eco: final-mie_slice eco-mie_slice
	python3 flow/scripts/place_image.py --level mie_slice --def build/eco/mie_slice/final/mie_slice.def \
	  --changed-from build/mie_slice/final/mie_slice.def --width 900 doc/images/mie_slice_eco_changes.png

# checks of every landing; the last line counts passed and failed steps
.PHONY: ci
ci:
	scripts/ci.sh
