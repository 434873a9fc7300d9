# Physical flow of each level: OpenROAD-flow-scripts with laypnr as its engine

FLOW_LEVELS     := mie_slice mie_version mie_top
FLOW_PARTITIONS := mie_slice mie_version
FLOW_HOME       ?= /opt/orfs/flow
FLOW_THREADS    ?= 8
LAYPNR          ?= $(shell command -v laypnr)
PYTHON          ?= python3
FLOW_ROOT       := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD_ROOT ?= $(FLOW_ROOT)/build
FLOW_SDC_DIR    ?= $(FLOW_ROOT)/constraints
FLOW_BUILD       = $(FLOW_BUILD_ROOT)/$1
FLOW_RESULTS     = $(FLOW_BUILD_ROOT)/$1/results/asap7/$1/base
FLOW_STAMPS      = $(FLOW_BUILD_ROOT)/$1/stamps

# DFFHQx4 has no scan twin, and the platform config overwrites this list
# unless it is given on make's command line. Repair may size the SDFH flops
# that the scan swap puts in, but never picks another kind of scan flop.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*

# The stock Makefile decides by file dates; every call here goes to its do-
# targets, and the stamps below decide by content instead.
FLOW_ORFS = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/$1/config.mk WORK_HOME=$(call FLOW_BUILD,$1) MIE_BUILD=$(FLOW_BUILD_ROOT) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)'

# inputs of each stage, besides the stamp of the stage before
FLOW_NETLIST         = $(FLOW_BUILD_ROOT)/$1/synth/$1.v
FLOW_SDC             = $(firstword $(wildcard $(FLOW_SDC_DIR)/$1.flow.sdc) $(FLOW_SDC_DIR)/$1.func.sdc)
FLOW_VIEW_LEFS       = $(if $(filter mie_top,$1),$(foreach part,$(FLOW_PARTITIONS),--lef $(call FLOW_RESULTS,$(part))/$(part).lef))
FLOW_VIEW_GDS        = $(if $(filter mie_top,$1),ADDITIONAL_GDS='$(foreach part,$(FLOW_PARTITIONS),$(call FLOW_BUILD,$(part))/views/$(part).gds)')
FLOW_ABSTRACTS       = $(if $(filter mie_top,$1),$(foreach part,$(FLOW_PARTITIONS),$(call FLOW_STAMPS,$(part))/views))
FLOW_IMPORT_INPUTS   = $(call FLOW_NETLIST,$1) $(sort $(wildcard $(FLOW_SDC_DIR)/*.sdc)) $(FLOW_ROOT)/flow/$1/config.mk \
                       $(call FLOW_ABSTRACTS,$1)
FLOW_FLOOR_INPUTS    = $(call FLOW_STAMPS,$1)/import $(FLOW_ROOT)/flow/$1/config.mk $(FLOW_ROOT)/flow/$1/plan.tcl \
                       $(addprefix $(FLOW_ROOT)/flow/scripts/,scan_swap.tcl macros.tcl pdn.tcl)
FLOW_PLACE_INPUTS    = $(call FLOW_STAMPS,$1)/floorplan $(addprefix $(FLOW_ROOT)/flow/scripts/,pins.tcl scan_stitch.tcl spares.tcl write_def.tcl dont_use.tcl port_buffers.tcl) $(FLOW_ROOT)/tools/net_layers.tcl $(FLOW_ROOT)/tools/place_pre.tcl $(call FLOW_LEVEL_HOOKS,$1)
# a level's own hook scripts, besides its plan, and the estimates that
# they read
FLOW_HOOK_FILES      = $(sort $(filter-out %/plan.tcl,$(wildcard $(FLOW_ROOT)/flow/$1/*.tcl)))
FLOW_LEVEL_HOOKS     = $(if $(call FLOW_HOOK_FILES,$1),$(call FLOW_HOOK_FILES,$1) $(FLOW_ROOT)/tools/estimates.tcl)
FLOW_CHECK_INPUTS    = $(call FLOW_STAMPS,$1)/place $(FLOW_ROOT)/flow/scripts/check_place.tcl \
                       $(FLOW_ROOT)/scripts/check_floorplan.py

# Run $3 unless the stamp $1 already holds the hash of the files $2.
define flow_if_changed
	@mkdir -p $(dir $1)
	@cat $2 > /dev/null || { echo "flow: missing input of $(notdir $1)"; exit 1; }
	@hash=$$(cat $2 | sha256sum | cut -d' ' -f1); \
	if [ -f $1 ] && [ "$$(cat $1)" = "$$hash" ]; then \
	  echo "flow: $* $(notdir $1) is up to date"; \
	else \
	  rm -f $1 && ( $3 ) && echo $$hash > $1; \
	fi
endef

# write a stage's database as DEF as well, for openroad and the checks
FLOW_WRITE_DEF = $(call FLOW_ORFS,$1) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/write_def.tcl RUN_LOG_NAME_STEM=write_$2 \
  ODB_FILE=$(call FLOW_RESULTS,$1)/$2.odb DEF_FILE=$(call FLOW_RESULTS,$1)/$2.def > /dev/null

.PHONY: FORCE
FORCE:

# The SDC sources its neighbours relative to itself, so the flow's copy only
# sources it where it stands.
$(FLOW_BUILD_ROOT)/%/stamps/import: synth-% FORCE
	$(call flow_if_changed,$@,$(call FLOW_IMPORT_INPUTS,$*), \
	  mkdir -p $(call FLOW_RESULTS,$*) $(call FLOW_BUILD,$*)/logs && \
	  cp $(call FLOW_NETLIST,$*) $(call FLOW_RESULTS,$*)/1_2_yosys.v && \
	  echo "source $(call FLOW_SDC,$*)" > $(call FLOW_RESULTS,$*)/1_2_yosys.sdc && \
	  $(call FLOW_ORFS,$*) do-1_synth)

$(FLOW_BUILD_ROOT)/%/stamps/floorplan: $(FLOW_BUILD_ROOT)/%/stamps/import FORCE
	$(call flow_if_changed,$@,$(call FLOW_FLOOR_INPUTS,$*), \
	  $(call FLOW_ORFS,$*) do-floorplan && \
	  $(call FLOW_WRITE_DEF,$*,2_floorplan))

# Placement ends with the timing repair after legal placement, whose result
# stands in for 3_place.odb so that the clock tree starts from it.
$(FLOW_BUILD_ROOT)/%/stamps/place: $(FLOW_BUILD_ROOT)/%/stamps/floorplan FORCE
	$(call flow_if_changed,$@,$(call FLOW_PLACE_INPUTS,$*), \
	  $(call FLOW_ORFS,$*) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
	    do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-3_6_place_repair_timing && \
	  cp $(call FLOW_RESULTS,$*)/3_6_place_repair_timing.odb $(call FLOW_RESULTS,$*)/3_place.odb && \
	  $(call FLOW_WRITE_DEF,$*,3_3_place_gp) && \
	  $(call FLOW_WRITE_DEF,$*,3_place))

# Placement checks: constraints, macros, supplies and timing in laypnr, then
# the floorplan and scan targets on the DEF. An SDC line that matches nothing,
# and an exception that a stage drops because its pins were made anew, only
# warn in the tool, so their messages are searched for here. The scan swap in
# the floorplan drops some and reads the SDC again, so its log is left out.
FLOW_CHECK_LOG = $(call FLOW_BUILD,$1)/logs/asap7/$1/base/3_check.log

$(FLOW_BUILD_ROOT)/%/stamps/check: $(FLOW_BUILD_ROOT)/%/stamps/place FORCE
	$(call flow_if_changed,$@,$(call FLOW_CHECK_INPUTS,$*), \
	  rm -f $(call FLOW_BUILD,$*)/place_checks.rpt; \
	  $(call FLOW_ORFS,$*) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/check_place.tcl RUN_LOG_NAME_STEM=3_check \
	    REPORT_FILE=$(call FLOW_BUILD,$*)/place_checks.rpt > /dev/null; \
	  status=$$?; cat $(call FLOW_BUILD,$*)/place_checks.rpt; \
	  if grep -E "STA-[0-9]+.*(not found|does nothing)" $(call FLOW_CHECK_LOG,$*); then \
	    echo "FAIL: a constraint of $* matches nothing"; status=1; fi; \
	  if ls $(call FLOW_BUILD,$*)/logs/asap7/$*/base/[23]_*.log | grep -v 2_1_floorplan | xargs grep -E "STA-3294"; then \
	    echo "FAIL: a stage of $* dropped a constraint"; status=1; fi; \
	  $(PYTHON) $(FLOW_ROOT)/scripts/check_floorplan.py --level $* --root $(FLOW_ROOT) $(call FLOW_VIEW_LEFS,$*) \
	    --def $(call FLOW_RESULTS,$*)/3_place.def --netlist $(call FLOW_NETLIST,$*) && \
	  [ $$status -eq 0 ])

# Clock tree from the placement, then its skew, latency and slack.
$(FLOW_BUILD_ROOT)/%/stamps/cts: $(FLOW_BUILD_ROOT)/%/stamps/place FORCE
	$(call flow_if_changed,$@,$(call FLOW_STAMPS,$*)/place $(addprefix $(FLOW_ROOT)/flow/scripts/,cts_pre.tcl cts_post.tcl scan_leaf_order.tcl clock_sources.tcl report_cts.tcl) $(FLOW_ROOT)/tools/case_ports.tcl \
	    $(FLOW_ROOT)/flow/$*/config.mk $(FLOW_ROOT)/flow/$*/plan.tcl $(call FLOW_LEVEL_HOOKS,$*), \
	  $(call FLOW_ORFS,$*) do-4_1_cts do-4_cts && \
	  $(call FLOW_WRITE_DEF,$*,4_cts) && \
	  $(call FLOW_ORFS,$*) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/report_cts.tcl RUN_LOG_NAME_STEM=4_report \
	    REPORT_FILE=$(call FLOW_BUILD,$*)/cts.rpt > /dev/null && \
	  cat $(call FLOW_BUILD,$*)/cts.rpt)

$(FLOW_BUILD_ROOT)/%/stamps/image: $(FLOW_BUILD_ROOT)/%/stamps/place FORCE
	$(call flow_if_changed,$@,$(call FLOW_STAMPS,$*)/place $(FLOW_ROOT)/flow/scripts/place_image.py, \
	  $(PYTHON) $(FLOW_ROOT)/flow/scripts/place_image.py --level $* $(call FLOW_VIEW_LEFS,$*) \
	    --def $(call FLOW_RESULTS,$*)/3_place.def $(call FLOW_BUILD,$*)/$*_place.png)

# A global route of the placement, kept apart from the stages: congestion and
# slack on routed wires, before the clock tree.
$(FLOW_BUILD_ROOT)/%/stamps/groute: $(FLOW_BUILD_ROOT)/%/stamps/place FORCE
	$(call flow_if_changed,$@,$(call FLOW_STAMPS,$*)/place $(FLOW_ROOT)/flow/scripts/global_route_trial.tcl, \
	  $(call FLOW_ORFS,$*) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/global_route_trial.tcl \
	    RUN_LOG_NAME_STEM=3_trial_groute > /dev/null && \
	  grep -A12 "GRT-0096" $(call FLOW_BUILD,$*)/logs/asap7/$*/base/3_trial_groute.log && \
	  grep -E "GRT-9011|routed estimate" $(call FLOW_BUILD,$*)/logs/asap7/$*/base/3_trial_groute.log)

# Partition views for the top: LEF, and Liberty written one corner a session,
# since with both corners loaded the fast view takes the slow clock-to-output.
# They come from the routed partition with its extracted parasitics, so that
# they hold the clock latency that sign-off reads, and from an SDC without
# set_driving_cell, which would otherwise count the driver of the clock port
# into every arc.
FLOW_ABSTRACT_INPUTS = $(call FLOW_STAMPS,$1)/final

$(FLOW_BUILD_ROOT)/%/stamps/abstract: $(FLOW_BUILD_ROOT)/%/stamps/final FORCE
	$(call flow_if_changed,$@,$(call FLOW_ABSTRACT_INPUTS,$*), \
	  cp $(call FLOW_RESULTS,$*)/6_final.odb $(call FLOW_RESULTS,$*)/6_abstract.odb && \
	  cp $(call FLOW_RESULTS,$*)/6_final.spef $(call FLOW_RESULTS,$*)/6_abstract.spef && \
	  grep -v '^set_driving_cell' $(call FLOW_RESULTS,$*)/6_final.sdc > $(call FLOW_RESULTS,$*)/6_abstract.sdc && \
	  rm -f $(call FLOW_RESULTS,$*)/$*.lef $(call FLOW_RESULTS,$*)/$*_slow.lib $(call FLOW_RESULTS,$*)/$*_fast.lib && \
	  $(call FLOW_ORFS,$*) ABSTRACT_SOURCE=6_abstract CORNERS=slow do-generate_abstract > /dev/null && \
	  $(call FLOW_ORFS,$*) ABSTRACT_SOURCE=6_abstract CORNERS=fast do-generate_abstract > /dev/null && \
	  $(call FLOW_ORFS,$*) ABSTRACT_SOURCE=6_abstract CORNERS=typical do-generate_abstract > /dev/null && \
	  ls -l $(call FLOW_RESULTS,$*)/$*.lef $(foreach corner,slow typical fast,$(call FLOW_RESULTS,$*)/$*_$(corner).lib))

# Hand-off views of a level under build/LEVEL/views: GDS, LEF, Liberty at the
# slow, typical and fast corners (named SS, TT and FF, as the top's sign-off
# reads them), netlist, parasitics and the SDC of the routed database.
FLOW_VIEWS = $(call FLOW_BUILD,$1)/views

$(FLOW_BUILD_ROOT)/%/stamps/views: $(FLOW_BUILD_ROOT)/%/stamps/abstract FORCE
	$(call flow_if_changed,$@,$(call FLOW_STAMPS,$*)/abstract, \
	  rm -rf $(call FLOW_VIEWS,$*) && mkdir -p $(call FLOW_VIEWS,$*) && \
	  cp $(call FLOW_RESULTS,$*)/6_final.gds $(call FLOW_VIEWS,$*)/$*.gds && \
	  cp $(call FLOW_RESULTS,$*)/$*.lef $(call FLOW_VIEWS,$*)/$*.lef && \
	  cp $(call FLOW_RESULTS,$*)/$*_slow.lib $(call FLOW_VIEWS,$*)/$*_SS.lib && \
	  cp $(call FLOW_RESULTS,$*)/$*_typical.lib $(call FLOW_VIEWS,$*)/$*_TT.lib && \
	  cp $(call FLOW_RESULTS,$*)/$*_fast.lib $(call FLOW_VIEWS,$*)/$*_FF.lib && \
	  cp $(call FLOW_RESULTS,$*)/6_final.v $(call FLOW_VIEWS,$*)/$*.v && \
	  cp $(call FLOW_RESULTS,$*)/6_final.spef $(call FLOW_VIEWS,$*)/$*.spef && \
	  cp $(call FLOW_RESULTS,$*)/6_final.sdc $(call FLOW_VIEWS,$*)/$*.sdc && \
	  ls -l $(call FLOW_VIEWS,$*))

# Stand-alone SDC of each mode for the hand-off, read on the final database
# with its tree and parasitics, and written out again as plain commands
FLOW_MODES = func shift
FLOW_MODE_SDC = $(call FLOW_BUILD,$1)/mode_sdc

$(FLOW_BUILD_ROOT)/%/stamps/mode_sdc: $(FLOW_BUILD_ROOT)/%/stamps/final FORCE
	$(call flow_if_changed,$@,$(call FLOW_STAMPS,$*)/final $(FLOW_ROOT)/flow/scripts/write_mode_sdc.tcl \
	    $(sort $(wildcard $(FLOW_SDC_DIR)/*.sdc)), \
	  rm -rf $(call FLOW_MODE_SDC,$*) && mkdir -p $(call FLOW_MODE_SDC,$*) && \
	  $(foreach mode,$(FLOW_MODES),$(call FLOW_ORFS,$*) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/write_mode_sdc.tcl \
	    RUN_LOG_NAME_STEM=write_$(mode)_sdc MODE_SDC=$(FLOW_SDC_DIR)/$*.$(mode).sdc \
	    OUTPUT_SDC=$(call FLOW_MODE_SDC,$*)/$*.$(mode).sdc > /dev/null && ) \
	  ls -l $(call FLOW_MODE_SDC,$*))

# Global route of the tree, with repair on its parasitics; the slack on
# routed wires lands in grt.rpt. Detailed routing, with antenna repair,
# follows only when that shows no overflow and timing nearly met.
FLOW_LOG = $(call FLOW_BUILD,$1)/logs/asap7/$1/base/$2.log
FLOW_REPORTS = $(call FLOW_BUILD,$1)/reports/asap7/$1/base

$(FLOW_BUILD_ROOT)/%/stamps/grt: $(FLOW_BUILD_ROOT)/%/stamps/cts FORCE
	$(call flow_if_changed,$@,$(call FLOW_STAMPS,$*)/cts $(addprefix $(FLOW_ROOT)/flow/scripts/,grt_post.tcl report_slack.tcl) $(call FLOW_LEVEL_HOOKS,$*), \
	  $(call FLOW_ORFS,$*) POST_GLOBAL_ROUTE_TCL=$(FLOW_ROOT)/flow/scripts/grt_post.tcl do-5_1_grt > /dev/null && \
	  grep -B1 -A12 "GRT-0096" $(call FLOW_LOG,$*,5_1_grt) | tail -14 > $(call FLOW_BUILD,$*)/grt.rpt && \
	  cat $(call FLOW_REPORTS,$*)/5_1_grt_slack.rpt >> $(call FLOW_BUILD,$*)/grt.rpt && \
	  cat $(call FLOW_BUILD,$*)/grt.rpt)

$(FLOW_BUILD_ROOT)/%/stamps/route: $(FLOW_BUILD_ROOT)/%/stamps/grt FORCE
	$(call flow_if_changed,$@,$(call FLOW_STAMPS,$*)/grt $(FLOW_ROOT)/tools/route_post.tcl $(wildcard $(FLOW_ROOT)/tools/route_post_$*.tcl), \
	  $(call FLOW_ORFS,$*) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > /dev/null && \
	  grep -E "DRT-0199|Number of violations|antenna" $(call FLOW_LOG,$*,5_2_route) | tail -6)

# Final database, DEF, netlist and GDS, copied to the paths that the
# sign-off configuration names. The GDS writer stamps every structure with
# the time of writing, so the stamps are set to one fixed date: a rebuild of
# the same layout then gives the same file, and the top's levels check finds
# the GDS that each partition's sign-off judged. The DEF is written again from the database,
# since the stock one carries blockages that DEF readers refuse (write_def.tcl).
FLOW_FINAL = $(call FLOW_BUILD,$1)/final

$(FLOW_BUILD_ROOT)/%/stamps/final: $(FLOW_BUILD_ROOT)/%/stamps/route FORCE
	$(call flow_if_changed,$@,$(call FLOW_STAMPS,$*)/route $(FLOW_ROOT)/flow/scripts/final_pre.tcl $(FLOW_ROOT)/scripts/gds_stamps.py, \
	  $(call FLOW_ORFS,$*) PRE_FINAL_REPORT_TCL=$(FLOW_ROOT)/flow/scripts/final_pre.tcl $(call FLOW_VIEW_GDS,$*) \
	    do-finish do-gds > /dev/null && \
	  $(PYTHON) $(FLOW_ROOT)/scripts/gds_stamps.py $(call FLOW_RESULTS,$*)/6_final.gds && \
	  mkdir -p $(call FLOW_FINAL,$*) && \
	  $(call FLOW_ORFS,$*) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/write_def.tcl RUN_LOG_NAME_STEM=write_final \
	    ODB_FILE=$(call FLOW_RESULTS,$*)/6_final.odb DEF_FILE=$(call FLOW_FINAL,$*)/$*.def > /dev/null && \
	  cp $(call FLOW_RESULTS,$*)/6_final.gds $(call FLOW_FINAL,$*)/$*.gds && \
	  cp $(call FLOW_RESULTS,$*)/6_final.odb $(call FLOW_FINAL,$*)/$*.odb && \
	  cp $(call FLOW_RESULTS,$*)/6_final.v $(call FLOW_FINAL,$*)/$*.v && \
	  ls -l $(call FLOW_FINAL,$*))

# Early sign-off of a level on its placed DEF: constraints and taps at every
# mode and corner, with ideal clocks. Its best verdict is PARTIAL, so the
# target passes when lock, sdc, constrained and exceptions all pass.
SIGNOFF ?= signoff
FLOW_EARLY_OUT = $(FLOW_BUILD_ROOT)/signoff/$*.early

.PHONY: $(addprefix early-,$(FLOW_LEVELS))
$(addprefix early-,$(FLOW_LEVELS)): early-%: $(FLOW_BUILD_ROOT)/%/stamps/place
	@mkdir -p $(FLOW_BUILD_ROOT)/signoff
	@cd $(FLOW_ROOT) && $(SIGNOFF) run signoff/$*.toml --early $(call FLOW_RESULTS,$*)/3_place.def \
	  --out $(FLOW_EARLY_OUT) > $(FLOW_EARLY_OUT).log 2>&1; \
	  grep -E "^(PASS|FAIL|ERROR|SKIP)|^ +(fail|error)|^SIGNOFF" $(FLOW_EARLY_OUT).log; \
	  for check in lock sdc constrained exceptions; do \
	    grep -q "^PASS  $$check " $(FLOW_EARLY_OUT).log || { echo "early-$*: $$check did not pass"; exit 1; }; \
	  done

# The top reads the partitions' views.
$(call FLOW_STAMPS,mie_top)/import: $(foreach part,$(FLOW_PARTITIONS),$(call FLOW_STAMPS,$(part))/views)

# stage targets per level: make place-mie_slice and so on
$(foreach level,$(FLOW_LEVELS),$(foreach stage,import floorplan place check image abstract views mode_sdc groute cts grt route final, \
  $(eval .PHONY: $(stage)-$(level)) \
  $(eval $(stage)-$(level): $(call FLOW_STAMPS,$(level))/$(stage))))

.PHONY: flow-ci clean-flow
flow-ci: check-mie_slice test-floorplan-check test-place-faults

.PHONY: test-place-faults
test-place-faults: test-fault-unconnected_supply test-fault-illegal_macro_position test-fault-stray_scan_enable

clean-flow:
	rm -rf $(foreach level,$(FLOW_LEVELS),$(call FLOW_BUILD,$(level))/results $(call FLOW_BUILD,$(level))/logs \
	  $(call FLOW_BUILD,$(level))/objects $(call FLOW_BUILD,$(level))/reports $(call FLOW_STAMPS,$(level)))

# The floorplan check must reject a slice DEF with the SRAM turned and a
# data pin on the wrong edge.
.PHONY: test-floorplan-check
test-floorplan-check: $(call FLOW_STAMPS,mie_slice)/place
	$(PYTHON) $(FLOW_ROOT)/tests/cases/floorplan_faults/make_case.py \
	  --def $(call FLOW_RESULTS,mie_slice)/3_place.def --netlist $(call FLOW_NETLIST,mie_slice) \
	  --output $(FLOW_BUILD_ROOT)/tests/floorplan_faults

# The placement check must reject an SDC line that names nothing.
.PHONY: test-place-check
test-place-check:
	sh $(FLOW_ROOT)/tests/cases/sdc_matches_nothing/make_case.sh $(FLOW_ROOT) $(FLOW_BUILD_ROOT)/tests/sdc_matches_nothing

# Both placement checks on a faulty copy of the slice's placement: the case's
# fault.tcl edits the database, and every line of its expected.txt must come
# out of the checks, each line prefixed with the check's name, "place" or
# "floorplan". A check that fails also prints "NAME: failed".
FLOW_FAULT_WORK = $(FLOW_BUILD_ROOT)/tests/$*
FLOW_FAULT_RESULTS = $(FLOW_FAULT_WORK)/results/asap7/mie_slice/base

.PHONY: test-fault-%
test-fault-%: $(call FLOW_STAMPS,mie_slice)/place
	@rm -rf $(FLOW_FAULT_WORK) && mkdir -p $(FLOW_FAULT_RESULTS)
	@cp $(call FLOW_RESULTS,mie_slice)/3_place.odb $(call FLOW_RESULTS,mie_slice)/1_2_yosys.sdc $(FLOW_FAULT_RESULTS)/
	@$(call FLOW_ORFS,mie_slice) WORK_HOME=$(FLOW_FAULT_WORK) run RUN_SCRIPT=$(FLOW_ROOT)/tests/cases/$*/fault.tcl \
	  RUN_LOG_NAME_STEM=fault > $(FLOW_FAULT_WORK)/fault.log 2>&1 || { tail $(FLOW_FAULT_WORK)/fault.log; exit 1; }
	@$(call FLOW_ORFS,mie_slice) WORK_HOME=$(FLOW_FAULT_WORK) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/check_place.tcl \
	  RUN_LOG_NAME_STEM=3_check REPORT_FILE=$(FLOW_FAULT_WORK)/place.rpt > $(FLOW_FAULT_WORK)/check_place.log 2>&1 \
	  || echo failed >> $(FLOW_FAULT_WORK)/place.rpt
	@$(PYTHON) $(FLOW_ROOT)/scripts/check_floorplan.py --level mie_slice --root $(FLOW_ROOT) \
	  --def $(FLOW_FAULT_RESULTS)/3_place.def --netlist $(call FLOW_NETLIST,mie_slice) > $(FLOW_FAULT_WORK)/floorplan.rpt \
	  || echo failed >> $(FLOW_FAULT_WORK)/floorplan.rpt
	@{ sed 's/^/place: /' $(FLOW_FAULT_WORK)/place.rpt; sed 's/^/floorplan: /' $(FLOW_FAULT_WORK)/floorplan.rpt; } \
	  > $(FLOW_FAULT_WORK)/checks.rpt
	@grep -E "FAIL|failed" $(FLOW_FAULT_WORK)/checks.rpt || true
	@missing=$$(grep -v -F -x -f $(FLOW_FAULT_WORK)/checks.rpt $(FLOW_ROOT)/tests/cases/$*/expected.txt); \
	  if [ -n "$$missing" ]; then echo "case $*: the checks did not report: $$missing"; exit 1; fi
	@echo "case $*: the checks rejected the faulty placement, as they must"
