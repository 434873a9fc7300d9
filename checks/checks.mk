# Own checks of the levels, beside sign-off's: scan shift, reset from X,
# threshold voltages, utilization, channels, clock insertion delay and flat
# timing, on the base revision and on the ECO's. Each prints a PASS or FAIL
# line per item and fails on any FAIL.

CHECKS_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CHECKS_ROOT := $(abspath $(CHECKS_DIR)/..)
include $(CHECKS_ROOT)/tools/checks.mk

CHECKS_PYTHON     ?= python3
CHECKS_FLOW_HOME  ?= $(or $(FLOW_HOME),/opt/orfs/flow)
CHECKS_BUILD_ROOT ?= $(CHECKS_ROOT)/build
CHECKS_WORK        = $(CHECKS_BUILD_ROOT)/checks
CHECKS_CASES       = $(CHECKS_ROOT)/tests/cases
CHECKS_LEVELS     := mie_slice mie_version mie_top
CHECKS_PARTITIONS := mie_slice mie_version

checks_python = FLOW_HOME=$(CHECKS_FLOW_HOME) $(CHECKS_PYTHON)

# build products of a level
CHECKS_RESULTS = $(CHECKS_BUILD_ROOT)/$1/results/asap7/$1/base
CHECKS_SYNTH   = $(CHECKS_BUILD_ROOT)/$1/synth/$1.v
CHECKS_DEF     = $(firstword $(wildcard $(CHECKS_BUILD_ROOT)/$1/final/$1.def) $(call CHECKS_RESULTS,$1)/3_place.def)
CHECKS_ODB     = $(firstword $(wildcard $(call CHECKS_RESULTS,$1)/6_final.odb) $(call CHECKS_RESULTS,$1)/3_place.odb)
CHECKS_TREE_ODB = $(firstword $(wildcard $(call CHECKS_RESULTS,$1)/6_final.odb $(call CHECKS_RESULTS,$1)/4_cts.odb) \
                    $(call CHECKS_RESULTS,$1)/3_place.odb)

# libraries per corner
CHECKS_LIB_DIR = $(CHECKS_FLOW_HOME)/platforms/asap7/lib/NLDM
CHECKS_CORNER_slow = SS
CHECKS_CORNER_fast = FF
checks_cell_libs = $(foreach vt,RVT LVT SLVT,$(addprefix $(CHECKS_LIB_DIR)/asap7sc7p5t_, \
  AO_$(vt)_$(CHECKS_CORNER_$1)_nldm_211120.lib.gz INVBUF_$(vt)_$(CHECKS_CORNER_$1)_nldm_220122.lib.gz \
  OA_$(vt)_$(CHECKS_CORNER_$1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(CHECKS_CORNER_$1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(CHECKS_CORNER_$1)_nldm_220123.lib))
CHECKS_SRAM_LIBS = $(CHECKS_LIB_DIR)/fakeram7_64x256.lib $(CHECKS_LIB_DIR)/fakeram_256x128.lib
checks_libs = $(call checks_cell_libs,$2) $(if $(filter mie_top,$1), \
  $(foreach part,$(CHECKS_PARTITIONS),$(call CHECKS_RESULTS,$(part))/$(part)_$2.lib),$(CHECKS_SRAM_LIBS))

# verdict of a run from its log and exit status: $1 name, $2 log
checks_verdict = sh $(CHECKS_DIR)/verdict.sh $1 $2 $$?

.PHONY: checks test-checks check-reset-x check-channels check-flat-timing
checks: $(foreach level,$(CHECKS_LEVELS),check-scan-$(level) check-vt-$(level) check-clocks-$(level)) \
  check-reset-x $(foreach part,$(CHECKS_PARTITIONS),check-util-$(part)) check-channels check-flat-timing

# scan shift
# The netlist is written from the database, so it holds the stitched chains.
# SRAMs take their behavioural models, and at the top the partitions become
# blocks whose outputs are unknown, so no top chain may pass through one.
CHECKS_MACRO_MODELS_mie_slice = $(CHECKS_ROOT)/sim/models/fakeram7_64x256.v
CHECKS_MACRO_MODELS_mie_version = $(CHECKS_ROOT)/sim/models/fakeram_256x128.v
CHECKS_VIEWS_mie_top = $(foreach part,$(CHECKS_PARTITIONS),--partition $(call CHECKS_SYNTH,$(part)))

# $1 database, $2 netlist
checks_write_netlist = CHECKS_DATABASE=$1 CHECKS_NETLIST=$2 \
  $(call CHECKS_TCL_RUN,$(CHECKS_DIR)/write_netlist.tcl,$2.log) || \
  { grep -h "FAIL\|ERROR" $2.log; echo "FAIL: no netlist from $1"; exit 1; }

# $1 level, $2 netlist, $3 work folder
checks_scan = $(checks_python) $(CHECKS_DIR)/scan_chains.py bench --level $1 --netlist $2 --work $3 \
    $(addprefix --model ,$(CHECKS_MACRO_MODELS_$1)) $(CHECKS_VIEWS_$1) && \
  { cd $3 && $(call CHECKS_SIMULATE,files.f,scan_bench,simulation.log) || \
    { tail -n 5 $3/simulation.log; echo "FAIL: $1: the scan simulation did not run"; exit 1; }; } && \
  $(checks_python) $(CHECKS_DIR)/scan_chains.py judge --work $3 --log $3/simulation.log

.PHONY: $(addprefix check-scan-,$(CHECKS_LEVELS))
$(addprefix check-scan-,$(CHECKS_LEVELS)): check-scan-%:
	@rm -rf $(CHECKS_WORK)/scan/$* && mkdir -p $(CHECKS_WORK)/scan/$*
	@$(call checks_write_netlist,$(call CHECKS_ODB,$*),$(CHECKS_WORK)/scan/$*/$*.v)
	@$(call checks_scan,$*,$(CHECKS_WORK)/scan/$*/$*.v,$(CHECKS_WORK)/scan/$*)

# reset from X
# $1 folder that holds the RTL (empty for the project's), $2 work folder
checks_reset_x = mkdir -p $2 && \
  { $(checks_python) $(CHECKS_DIR)/rtl_files.py --design $(CHECKS_ROOT)/design.json $(if $1,--root $1) && \
    ls $(CHECKS_ROOT)/sim/models/*.v && echo $(CHECKS_DIR)/reset_x_bench.sv; } > $2/files.f && \
  { $(call CHECKS_SIMULATE,$2/files.f,reset_x_bench,$2/simulation.log); $(call checks_verdict,reset-x,$2/simulation.log); }

# folder that holds rtl/, empty for the project's own
CHECKS_RTL_ROOT ?=

check-reset-x:
	@rm -rf $(CHECKS_WORK)/reset_x
	@$(call checks_reset_x,$(CHECKS_RTL_ROOT),$(CHECKS_WORK)/reset_x)

# threshold voltages, utilization and channels
CHECKS_SLVT_LIMIT = 32
CHECKS_UTIL_TARGET_mie_slice = 54
CHECKS_UTIL_TARGET_mie_version = 52
CHECKS_UTIL_TOLERANCE = 1
CHECKS_CHANNEL_LIMIT = 12
CHECKS_BLOCKS = 5

checks_vt = $(checks_python) $(CHECKS_DIR)/layout_figures.py vt --level $1 --def $2 --limit $(CHECKS_SLVT_LIMIT)
checks_util = $(checks_python) $(CHECKS_DIR)/layout_figures.py util --level $1 --def $2 --netlist $3 \
  --target $(CHECKS_UTIL_TARGET_$1) --tolerance $(CHECKS_UTIL_TOLERANCE)
checks_channels = $(checks_python) $(CHECKS_DIR)/layout_figures.py channels --def $1 \
  $(foreach part,$(CHECKS_PARTITIONS),--partition-def $(part)=$(call CHECKS_DEF,$(part))) \
  --count $(CHECKS_BLOCKS) --limit $(CHECKS_CHANNEL_LIMIT)

.PHONY: $(addprefix check-vt-,$(CHECKS_LEVELS)) $(addprefix check-util-,$(CHECKS_PARTITIONS))
$(addprefix check-vt-,$(CHECKS_LEVELS)): check-vt-%:
	@$(call checks_vt,$*,$(call CHECKS_DEF,$*))

$(addprefix check-util-,$(CHECKS_PARTITIONS)): check-util-%:
	@$(call checks_util,$*,$(call CHECKS_DEF,$*),$(call CHECKS_SYNTH,$*))

check-channels:
	@$(call checks_channels,$(call CHECKS_DEF,mie_top))

# clock insertion delay, after the clock tree
# Targets are NAME=PS per clock, the caps of the Floorplan document (Clock
# plan).
CHECKS_LATENCY_TARGETS_mie_slice ?= core_clk=400
CHECKS_LATENCY_TARGETS_mie_version ?= core_clk=400
CHECKS_LATENCY_TARGETS_mie_top ?= core_clk=550 reg_clk=690 xbar_clk=400

# $1 level, $2 database, $3 work folder, $4 extracted parasitics, which
# serve both corners as in sign-off (one set of RC rules)
checks_clocks = mkdir -p $3 && CHECKS_LEVEL=$1 CHECKS_DATABASE=$2 CHECKS_SDC=$(CHECKS_ROOT)/constraints/$1.func.sdc \
  CHECKS_SLOW_LIBS="$(call checks_libs,$1,slow)" CHECKS_FAST_LIBS="$(call checks_libs,$1,fast)" CHECKS_SPEF="$4 $4" \
  CHECKS_LATENCY_TARGETS="$(CHECKS_LATENCY_TARGETS_$1)" \
  $(call CHECKS_TCL_RUN,$(CHECKS_DIR)/clock_tree.tcl,$3/clock_tree.log); $(call checks_verdict,clocks-$1,$3/clock_tree.log)

.PHONY: $(addprefix check-clocks-,$(CHECKS_LEVELS))
$(addprefix check-clocks-,$(CHECKS_LEVELS)): check-clocks-%:
	@rm -rf $(CHECKS_WORK)/clocks/$*
	@$(call checks_clocks,$*,$(call CHECKS_RESULTS,$*)/6_final.odb,$(CHECKS_WORK)/clocks/$*,$(call CHECKS_RESULTS,$*)/6_final.spef)

# flat timing of the top with every partition copy, from the final netlists
# and parasitics of each level's sign-off run
CHECKS_SIGNOFF_OUT = $(CHECKS_BUILD_ROOT)/signoff/$1
CHECKS_COPIES_mie_slice = u_slice0 u_slice1 u_slice2 u_slice3
CHECKS_COPIES_mie_version = u_version
CHECKS_FLAT_NETLISTS = $(foreach level,$(CHECKS_LEVELS),$(call CHECKS_SIGNOFF_OUT,$(level))/layout/final.v)
checks_flat_spef = $(call CHECKS_SIGNOFF_OUT,mie_top)/parasitics/$(CHECKS_CORNER_$1).spef \
  $(foreach part,$(CHECKS_PARTITIONS),$(foreach copy,$(CHECKS_COPIES_$(part)), \
    $(copy)=$(call CHECKS_SIGNOFF_OUT,$(part))/parasitics/$(CHECKS_CORNER_$1).spef))

# The top's SDC as the sign-off timed it at a mode and corner, with the
# reference pins of its port budgets
checks_flat_sdc = $(call CHECKS_SIGNOFF_OUT,mie_top)/timing/$1/$(CHECKS_CORNER_$2)/effective.sdc
# OpenSTA, the sign-off's timer: $1 script, $2 log. The router's timer read
# the crossbar's output budgets 34 ps tighter than the sign-off on the same
# netlist, parasitics and SDC (Checks document, Flat timing).
CHECKS_STA_RUN = sta -no_init -no_splash -exit $1 > $2 2>&1
# The partitions' shared SDC, whose SRAM derates the check applies flat,
# then each partition's mode SDC, which names its SRAM cell
checks_sram_sdc = $(CHECKS_ROOT)/constraints/partition.sdc \
  $(foreach part,$(CHECKS_PARTITIONS),$(CHECKS_ROOT)/constraints/$(part).$1.sdc)
# $1 mode, $2 corner, $3 netlists, $4 parasitics, $5 work folder, $6 an SDC
# in place of the sign-off's, $7 SDCs in place of checks_sram_sdc (for bad
# inputs)
checks_flat = mkdir -p $(strip $5) && CHECKS_MODE=$1 CHECKS_CORNER=$2 CHECKS_TOP=mie_top \
  CHECKS_LIBS="$(call checks_cell_libs,$2) $(CHECKS_SRAM_LIBS)" CHECKS_NETLISTS="$(strip $3)" CHECKS_SPEF="$(strip $4)" \
  CHECKS_SDC=$(or $(strip $6),$(call checks_flat_sdc,$1,$2)) CHECKS_MODE_SDC=$(CHECKS_ROOT)/constraints/mie_top.$1.sdc \
  CHECKS_SRAM_SDC="$(or $(strip $7),$(call checks_sram_sdc,$1))" \
  CHECKS_REPORT=$(strip $5)/paths.rpt \
  $(call CHECKS_STA_RUN,$(CHECKS_DIR)/flat_timing.tcl,$(strip $5)/flat_timing.log); \
  $(call checks_verdict,flat-$1-$2,$(strip $5)/flat_timing.log)

# the four sessions side by side, about 3 GB and 4 minutes each
check-flat-timing:
	@rm -rf $(CHECKS_WORK)/flat && mkdir -p $(CHECKS_WORK)/flat; pids=; \
	$(foreach mode,func shift,$(foreach corner,slow fast, \
	  ( $(call checks_flat,$(mode),$(corner),$(CHECKS_FLAT_NETLISTS),$(call checks_flat_spef,$(corner)), \
	    $(CHECKS_WORK)/flat/$(mode)_$(corner)) ) > $(CHECKS_WORK)/flat/$(mode)_$(corner).out 2>&1 & pids="$$pids $$!";)) \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	cat $(foreach mode,func shift,$(foreach corner,slow fast,$(CHECKS_WORK)/flat/$(mode)_$(corner).out)); \
	exit $$status

# ECO revision
# A folder of links lays out the ECO slice and top, the base's version
# partition, the patched RTL and the ECO sign-off runs as a build root, and
# the checks above run on it unchanged. Links are made even to missing
# targets, so that a missing ECO file fails in the check that reads it.
CHECKS_ECO_ROOT ?= $(CHECKS_BUILD_ROOT)/eco/levels
CHECKS_ECO_ITEMS := check-scan-mie_slice check-scan-mie_top check-reset-x check-vt-mie_slice \
  check-clocks-mie_slice check-flat-timing

# $1 build root that holds both revisions, $2 link folder
checks_eco_levels = rm -rf $2 && mkdir -p $2/signoff && \
  ln -s $1/eco/mie_slice $2/mie_slice && ln -s $1/eco/mie_top $2/mie_top && \
  ln -s $1/mie_version $2/mie_version && ln -s $1/eco/rtl $2/rtl && \
  ln -s $1/signoff/mie_slice_eco $2/signoff/mie_slice && ln -s $1/signoff/mie_top_eco $2/signoff/mie_top && \
  ln -s $1/signoff/mie_version $2/signoff/mie_version

# settings of a make that runs the checks on a link folder $1
checks_eco_settings = --no-print-directory CHECKS_BUILD_ROOT=$1 CHECKS_RTL_ROOT=$1

.PHONY: checks-eco
checks-eco:
	@$(call checks_eco_levels,$(CHECKS_BUILD_ROOT),$(CHECKS_ECO_ROOT))
	@echo "ECO revision, levels linked in $(CHECKS_ECO_ROOT)"
	@$(MAKE) $(call checks_eco_settings,$(CHECKS_ECO_ROOT)) $(CHECKS_ECO_ITEMS)

# bad inputs: each case's check must fail, and with the FAIL line named
CHECKS_CASE = $(CHECKS_WORK)/tests/$1

# $1 case, $2 text of the FAIL line, $3 check
checks_expect_failure = if ( $3 ) > $(call CHECKS_CASE,$1)/check.log 2>&1; then \
    cat $(call CHECKS_CASE,$1)/check.log; echo "case $1: the check passed the bad input"; exit 1; fi; \
  grep "^FAIL" $(call CHECKS_CASE,$1)/check.log; \
  if ! grep -q "^FAIL.*$2" $(call CHECKS_CASE,$1)/check.log; then \
    echo "case $1: the check failed, but not with '$2'"; exit 1; fi; \
  echo "case $1: the check rejected the bad input, as it must"

CHECKS_TEST_CASES := scan_cut scan_short reset_x vt util channels clocks clock_parasitics flat_timing flat_units flat_sram \
  eco_levels \
  gds_stamps sdc_alone census
.PHONY: test-checks $(addprefix test-check-,$(CHECKS_TEST_CASES))
test-checks: $(addprefix test-check-,$(CHECKS_TEST_CASES))

# $1 case
checks_case_folder = rm -rf $(call CHECKS_CASE,$1) && mkdir -p $(call CHECKS_CASE,$1)

test-check-scan_cut:
	@$(call checks_case_folder,scan_cut)
	@$(call checks_write_netlist,$(call CHECKS_ODB,mie_slice),$(call CHECKS_CASE,scan_cut)/mie_slice.v)
	@$(checks_python) $(CHECKS_CASES)/checks_scan_cut/make_case.py --netlist $(call CHECKS_CASE,scan_cut)/mie_slice.v \
	  --output $(call CHECKS_CASE,scan_cut)/cut.v
	@$(call checks_expect_failure,scan_cut,pattern never came out whole, \
	  $(call checks_scan,mie_slice,$(call CHECKS_CASE,scan_cut)/cut.v,$(call CHECKS_CASE,scan_cut)/run))

test-check-scan_short:
	@$(call checks_case_folder,scan_short)
	@$(call checks_write_netlist,$(call CHECKS_ODB,mie_top),$(call CHECKS_CASE,scan_short)/mie_top.v)
	@$(checks_python) $(CHECKS_CASES)/checks_scan_short/make_case.py --netlist $(call CHECKS_CASE,scan_short)/mie_top.v \
	  --output $(call CHECKS_CASE,scan_short)/short.v
	@$(call checks_expect_failure,scan_short,scan_in\[6\].*shorter than its, \
	  $(call checks_scan,mie_top,$(call CHECKS_CASE,scan_short)/short.v,$(call CHECKS_CASE,scan_short)/run))

test-check-reset_x:
	@$(call checks_case_folder,reset_x)
	@$(checks_python) $(CHECKS_CASES)/checks_reset_x/make_case.py --output $(call CHECKS_CASE,reset_x)
	@$(call checks_expect_failure,reset_x,mc_rsp_valid unknown, \
	  $(call checks_reset_x,$(call CHECKS_CASE,reset_x),$(call CHECKS_CASE,reset_x)/run))

test-check-vt:
	@$(call checks_case_folder,vt)
	@$(checks_python) $(CHECKS_CASES)/checks_vt/make_case.py --def $(call CHECKS_DEF,mie_slice) \
	  --output $(call CHECKS_CASE,vt)/mie_slice.def
	@$(call checks_expect_failure,vt,SLVT share, \
	  $(call checks_vt,mie_slice,$(call CHECKS_CASE,vt)/mie_slice.def))

test-check-util:
	@$(call checks_case_folder,util)
	@$(checks_python) $(CHECKS_CASES)/checks_util/make_case.py --netlist $(call CHECKS_SYNTH,mie_slice) \
	  --output $(call CHECKS_CASE,util)/mie_slice.v
	@$(call checks_expect_failure,util,utilization .* from the synthesized netlist, \
	  $(call checks_util,mie_slice,$(call CHECKS_DEF,mie_slice),$(call CHECKS_CASE,util)/mie_slice.v))

test-check-channels:
	@$(call checks_case_folder,channels)
	@$(checks_python) $(CHECKS_CASES)/checks_channels/make_case.py --def $(call CHECKS_DEF,mie_top) \
	  --output $(call CHECKS_CASE,channels)/mie_top.def
	@$(call checks_expect_failure,channels,channel between u_slice1 and u_version, \
	  $(call checks_channels,$(call CHECKS_CASE,channels)/mie_top.def))

test-check-clocks:
	@$(call checks_case_folder,clocks)
	@sh $(CHECKS_CASES)/checks_clocks/make_case.sh $(call CHECKS_RESULTS,mie_slice)/3_place.odb $(call CHECKS_CASE,clocks)
	@$(call checks_expect_failure,clocks,no clock tree, \
	  $(call checks_clocks,mie_slice,$(call CHECKS_CASE,clocks)/placed.odb,$(call CHECKS_CASE,clocks)/run, \
	    $(call CHECKS_RESULTS,mie_slice)/6_final.spef))

# The same tree with its wires' capacitance twenty times too large must
# break the slice's cap.
test-check-clock_parasitics:
	@$(call checks_case_folder,clock_parasitics)
	@$(checks_python) $(CHECKS_CASES)/checks_clock_parasitics/make_case.py \
	  --spef $(call CHECKS_RESULTS,mie_slice)/6_final.spef --output $(call CHECKS_CASE,clock_parasitics)/heavy.spef
	@$(call checks_expect_failure,clock_parasitics,core_clk at slow: .* target 400 ps, \
	  $(call checks_clocks,mie_slice,$(call CHECKS_RESULTS,mie_slice)/6_final.odb,$(call CHECKS_CASE,clock_parasitics)/run, \
	    $(call CHECKS_CASE,clock_parasitics)/heavy.spef))

test-check-flat_timing:
	@$(call checks_case_folder,flat_timing)
	@$(checks_python) $(CHECKS_CASES)/checks_flat_timing/make_case.py --root $(CHECKS_BUILD_ROOT) \
	  --output $(call CHECKS_CASE,flat_timing)
	@$(call checks_expect_failure,flat_timing,no routed layout to time yet, \
	  $(call checks_flat,func,slow,$$(cat $(call CHECKS_CASE,flat_timing)/netlists.txt), \
	    $$(cat $(call CHECKS_CASE,flat_timing)/parasitics.txt),$(call CHECKS_CASE,flat_timing)/run))

# The routed levels with the top's effective SDC of func at SS, its clock
# periods written in ps: the check must refuse to time it.
test-check-flat_units:
	@$(call checks_case_folder,flat_units)
	@$(checks_python) $(CHECKS_CASES)/checks_flat_units/make_case.py --sdc $(call checks_flat_sdc,func,slow) \
	  --output $(call CHECKS_CASE,flat_units)/effective_ps.sdc
	@$(call checks_expect_failure,flat_units,units were not read as the sign-off writes them, \
	  $(call checks_flat,func,slow,$(CHECKS_FLAT_NETLISTS),$(call checks_flat_spef,slow),$(call CHECKS_CASE,flat_units)/run, \
	    $(call CHECKS_CASE,flat_units)/effective_ps.sdc))

# The slice's mode SDC naming an SRAM cell that the block does not hold:
# the check must refuse to time the SRAMs without their derate.
test-check-flat_sram:
	@$(call checks_case_folder,flat_sram)
	@$(checks_python) $(CHECKS_CASES)/checks_flat_sram/make_case.py --sdc $(CHECKS_ROOT)/constraints/mie_slice.func.sdc \
	  --output $(call CHECKS_CASE,flat_sram)/mie_slice.func.sdc
	@$(call checks_expect_failure,flat_sram,the SRAM cell .* has no instance, \
	  $(call checks_flat,func,slow,$(CHECKS_FLAT_NETLISTS),$(call checks_flat_spef,slow),$(call CHECKS_CASE,flat_sram)/run,, \
	    $(CHECKS_ROOT)/constraints/partition.sdc $(call CHECKS_CASE,flat_sram)/mie_slice.func.sdc \
	    $(CHECKS_ROOT)/constraints/mie_version.func.sdc))

# A build root whose ECO slice sign-off run has lost its netlist: the ECO
# revision's flat timing must miss exactly that file.
test-check-eco_levels:
	@$(call checks_case_folder,eco_levels)
	@sh $(CHECKS_CASES)/checks_eco_levels/make_case.sh $(CHECKS_BUILD_ROOT) $(call CHECKS_CASE,eco_levels)/build
	@$(call checks_eco_levels,$(call CHECKS_CASE,eco_levels)/build,$(call CHECKS_CASE,eco_levels)/levels)
	@$(call checks_expect_failure,eco_levels,missing [^ ]*/levels/signoff/mie_slice/layout/final.v$$, \
	  $(MAKE) $(call checks_eco_settings,$(call CHECKS_CASE,eco_levels)/levels) check-flat-timing)

# The GDS stamp setter must refuse a stream cut short, rather than write it.
test-check-gds_stamps:
	@$(call checks_case_folder,gds_stamps)
	@head -c 100000 $(CHECKS_BUILD_ROOT)/mie_slice/final/mie_slice.gds > $(call CHECKS_CASE,gds_stamps)/cut.gds
	@$(call checks_expect_failure,gds_stamps,not a GDSII stream, \
	  $(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/gds_stamps.py $(call CHECKS_CASE,gds_stamps)/cut.gds)

# The hand-off's SDC check must refuse a constraint file that sources others.
test-check-sdc_alone:
	@$(call checks_case_folder,sdc_alone)
	@$(call checks_expect_failure,sdc_alone,does not stand alone, \
	  $(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_sdc_alone.py $(CHECKS_ROOT)/constraints/mie_slice.func.sdc)

# The census's bounds on the top's final layout, with a hold bound of one
# cell under the layout's own count, which the layout then exceeds
test-check-census:
	@$(call checks_case_folder,census)
	@hold=$$($(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/cell_census.py --def $(call CHECKS_DEF,mie_top) \
	  --netlist $(call CHECKS_SYNTH,mie_top) | awk '/^hold repair/ {print $$3}'); \
	[ -n "$$hold" ] || { echo "case census: no hold repair count"; exit 1; }; \
	$(call checks_expect_failure,census,hold repair .* over its bound, \
	  $(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/cell_census.py --def $(call CHECKS_DEF,mie_top) \
	    --netlist $(call CHECKS_SYNTH,mie_top) --max-hold $$((hold - 1)))
