# ECO revision: the slice placed and routed on the base revision's final
# database, and the base top with the ECO slice in place of the base one
#   make eco-mie_slice                build/eco/mie_slice/final and its results/ (6_final.*)
#   make eco-mie_top                  build/eco/mie_top/final and its results/ (6_final.*)
#   make views-eco-LEVEL              build/eco/LEVEL/views: GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF, SDC
#   make mode_sdc-eco-LEVEL           build/eco/LEVEL/mode_sdc: a stand-alone SDC for each mode
#   make eqcheck-final-eco-mie_slice  proves the ECO's final netlist equal to the patched RTL
# Include after tools/flow.mk and eco/eco.mk, whose variables and stamps this file uses.

ECO_WORK    = $(FLOW_BUILD_ROOT)/eco/$1
ECO_RESULTS = $(FLOW_BUILD_ROOT)/eco/$1/results/asap7/$1/base
ECO_FINAL   = $(FLOW_BUILD_ROOT)/eco/$1/final
ECO_VIEWS   = $(FLOW_BUILD_ROOT)/eco/$1/views
ECO_ORFS    = $(call FLOW_ORFS,$1) WORK_HOME=$(call ECO_WORK,$1) $(ECO_ORFS_$1)

# The start is the base revision's final database as it stands: the flow is
# not run again for it, and only a missing one is built. A make that builds
# both revisions sets ECO_AFTER_BASE, and the base target then comes first
# instead, so that no base stage runs twice at once.
# $1 base files, $2 the base's target that writes them
define eco_base_rule
ifdef ECO_AFTER_BASE
$1: $2 ;
else
$1: ; $$(MAKE) --no-print-directory $2
endif
endef

ECO_BASE_FILES = $(addprefix $(call FLOW_RESULTS,$1)/,6_final.odb 6_final.sdc) \
                 $(addprefix $(call FLOW_BUILD,$1)/final/$1,.v .def)

$(eval $(call eco_base_rule,$(call ECO_BASE_FILES,mie_slice),final-mie_slice))

ECO_INPUTS = $(call ECO_BASE_FILES,$1) $(FLOW_BUILD_ROOT)/eco/$1/synth/$1.v \
  $(addprefix $(FLOW_ROOT)/eco/,slice_patch.py slice_eco.tcl) $(FLOW_ROOT)/checks/netlist.py \
  $(addprefix $(FLOW_ROOT)/flow/scripts/,final_pre.tcl write_def.tcl) $(FLOW_ROOT)/scripts/gds_stamps.py \
  $(FLOW_ROOT)/flow/$1/config.mk $(FLOW_ROOT)/constraints/scan_func.sdc

# The patch is computed from the base's final netlist and DEF and the
# resynthesized netlist, applied by the ECO script, which writes the routed
# database as 5_route.odb, and finished by the flow's own final stage.
ECO_LEVELS := mie_slice

$(foreach level,$(ECO_LEVELS),$(FLOW_BUILD_ROOT)/eco/$(level)/stamps/eco): \
$(FLOW_BUILD_ROOT)/eco/%/stamps/eco: synth-eco-% $(call ECO_BASE_FILES,mie_slice) FORCE
	$(call flow_if_changed,$@,$(call ECO_INPUTS,$*), \
	  rm -rf $(call ECO_WORK,$*)/results $(call ECO_WORK,$*)/logs $(call ECO_WORK,$*)/reports \
	    $(call ECO_WORK,$*)/objects $(call ECO_FINAL,$*) && \
	  mkdir -p $(call ECO_RESULTS,$*) $(call ECO_FINAL,$*) && \
	  $(PYTHON) $(FLOW_ROOT)/eco/slice_patch.py --base-netlist $(call FLOW_BUILD,$*)/final/$*.v \
	    --base-def $(call FLOW_BUILD,$*)/final/$*.def --eco-netlist $(FLOW_BUILD_ROOT)/eco/$*/synth/$*.v \
	    --output $(call ECO_WORK,$*)/patch.tcl && \
	  cp $(call FLOW_RESULTS,$*)/6_final.odb $(call ECO_RESULTS,$*)/6_base.odb && \
	  cp $(call FLOW_RESULTS,$*)/6_final.sdc $(call ECO_RESULTS,$*)/6_base.sdc && \
	  $(call ECO_ORFS,$*) ECO_PATCH=$(call ECO_WORK,$*)/patch.tcl ECO_REPORT=$(call ECO_WORK,$*)/eco.rpt \
	    run RUN_SCRIPT=$(FLOW_ROOT)/eco/slice_eco.tcl RUN_LOG_NAME_STEM=5_eco > /dev/null && \
	  $(call ECO_ORFS,$*) PRE_FINAL_REPORT_TCL=$(FLOW_ROOT)/flow/scripts/final_pre.tcl do-finish do-gds > /dev/null && \
	  $(PYTHON) $(FLOW_ROOT)/scripts/gds_stamps.py $(call ECO_RESULTS,$*)/6_final.gds && \
	  $(call ECO_ORFS,$*) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/write_def.tcl RUN_LOG_NAME_STEM=write_final \
	    ODB_FILE=$(call ECO_RESULTS,$*)/6_final.odb DEF_FILE=$(call ECO_FINAL,$*)/$*.def > /dev/null && \
	  cp $(call ECO_RESULTS,$*)/6_final.gds $(call ECO_FINAL,$*)/$*.gds && \
	  cp $(call ECO_RESULTS,$*)/6_final.odb $(call ECO_FINAL,$*)/$*.odb && \
	  cp $(call ECO_RESULTS,$*)/6_final.v $(call ECO_FINAL,$*)/$*.v && \
	  cat $(call ECO_WORK,$*)/eco.rpt && ls -l $(call ECO_FINAL,$*))

# The sign-off's frozen check compares the ECO top with the base top's
# routed database before fill (start/mie_top.def), since it refuses a start
# that is the final layout itself, and the final one is the base's unchanged.
# The ECO top is the base top's routed database as it stands, with the ECO
# slice's views and the base version's in place of the partitions. Its DEF,
# database and netlist are the base top's final ones. The flow's final stage
# runs again on a copy of the base's routed database, so that the GDS merge
# takes the ECO slice and the final reports time it by its Liberty.
ECO_PARTITIONS = $(call ECO_WORK,mie_top)/partitions
ECO_ORFS_mie_top = MIE_SLICE_VIEWS=$(ECO_PARTITIONS)/mie_slice MIE_VERSION_VIEWS=$(ECO_PARTITIONS)/mie_version

ECO_TOP_BASE_FILES = $(addprefix $(call FLOW_RESULTS,mie_top)/,5_2_route.odb 5_route.odb 5_route.sdc) \
                     $(addprefix $(call FLOW_BUILD,mie_top)/final/mie_top,.def .odb .v)
ECO_SLICE_VIEW_FILES = $(addprefix $(call ECO_VIEWS,mie_slice)/mie_slice,.gds .lef _SS.lib _TT.lib _FF.lib)
ECO_VERSION_VIEW_FILES = $(addprefix $(call FLOW_VIEWS,mie_version)/mie_version,.gds .lef _SS.lib _TT.lib _FF.lib)

$(eval $(call eco_base_rule,$(ECO_TOP_BASE_FILES),final-mie_top))
$(eval $(call eco_base_rule,$(ECO_VERSION_VIEW_FILES),views-mie_version))

ECO_TOP_INPUTS = $(ECO_TOP_BASE_FILES) $(ECO_SLICE_VIEW_FILES) $(ECO_VERSION_VIEW_FILES) \
  $(FLOW_ROOT)/flow/scripts/final_pre.tcl $(FLOW_ROOT)/scripts/gds_stamps.py $(FLOW_ROOT)/flow/mie_top/config.mk

# a partition's views under the names that the top's config reads
ECO_PARTITION_COPY = cp $1.lef $2.lef && cp $1_SS.lib $2_slow.lib && cp $1_TT.lib $2_typical.lib && cp $1_FF.lib $2_fast.lib

$(FLOW_BUILD_ROOT)/eco/mie_top/stamps/eco: $(FLOW_BUILD_ROOT)/eco/%/stamps/eco: \
  $(FLOW_BUILD_ROOT)/eco/mie_slice/stamps/views $(ECO_TOP_BASE_FILES) $(ECO_VERSION_VIEW_FILES) FORCE
	$(call flow_if_changed,$@,$(ECO_TOP_INPUTS), \
	  rm -rf $(call ECO_WORK,mie_top)/results $(call ECO_WORK,mie_top)/logs $(call ECO_WORK,mie_top)/reports \
	    $(call ECO_WORK,mie_top)/objects $(ECO_PARTITIONS) $(call ECO_FINAL,mie_top) && \
	  mkdir -p $(call ECO_RESULTS,mie_top) $(ECO_PARTITIONS) $(call ECO_FINAL,mie_top) && \
	  $(call ECO_PARTITION_COPY,$(call ECO_VIEWS,mie_slice)/mie_slice,$(ECO_PARTITIONS)/mie_slice) && \
	  $(call ECO_PARTITION_COPY,$(call FLOW_VIEWS,mie_version)/mie_version,$(ECO_PARTITIONS)/mie_version) && \
	  cp $(addprefix $(call FLOW_RESULTS,mie_top)/,5_route.odb 5_route.sdc) $(call ECO_RESULTS,mie_top)/ && \
	  $(call ECO_ORFS,mie_top) PRE_FINAL_REPORT_TCL=$(FLOW_ROOT)/flow/scripts/final_pre.tcl \
	    ADDITIONAL_GDS='$(call ECO_VIEWS,mie_slice)/mie_slice.gds $(call FLOW_VIEWS,mie_version)/mie_version.gds' \
	    do-finish do-gds > /dev/null && \
	  $(PYTHON) $(FLOW_ROOT)/scripts/gds_stamps.py $(call ECO_RESULTS,mie_top)/6_final.gds && \
	  cp $(addprefix $(call FLOW_BUILD,mie_top)/final/mie_top,.def .odb .v) $(call ECO_FINAL,mie_top)/ && \
	  cp $(call ECO_RESULTS,mie_top)/6_final.gds $(call ECO_FINAL,mie_top)/mie_top.gds && \
	  mkdir -p $(call ECO_WORK,mie_top)/start && \
	  $(call ECO_ORFS,mie_top) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/write_def.tcl RUN_LOG_NAME_STEM=write_start \
	    ODB_FILE=$(call FLOW_RESULTS,mie_top)/5_2_route.odb DEF_FILE=$(call ECO_WORK,mie_top)/start/mie_top.def > /dev/null && \
	  ls -l $(call ECO_FINAL,mie_top) $(call ECO_WORK,mie_top)/start)

# Views as the flow's abstract stage makes them: one corner a session, from
# the extracted database and an SDC without set_driving_cell.
ECO_VIEW_LEVELS := $(ECO_LEVELS) mie_top

$(foreach level,$(ECO_VIEW_LEVELS),$(FLOW_BUILD_ROOT)/eco/$(level)/stamps/views): \
$(FLOW_BUILD_ROOT)/eco/%/stamps/views: $(FLOW_BUILD_ROOT)/eco/%/stamps/eco FORCE
	$(call flow_if_changed,$@,$<, \
	  cp $(call ECO_RESULTS,$*)/6_final.odb $(call ECO_RESULTS,$*)/6_abstract.odb && \
	  cp $(call ECO_RESULTS,$*)/6_final.spef $(call ECO_RESULTS,$*)/6_abstract.spef && \
	  grep -v '^set_driving_cell' $(call ECO_RESULTS,$*)/6_final.sdc > $(call ECO_RESULTS,$*)/6_abstract.sdc && \
	  rm -f $(call ECO_RESULTS,$*)/$*.lef $(foreach corner,slow typical fast,$(call ECO_RESULTS,$*)/$*_$(corner).lib) && \
	  $(foreach corner,slow fast typical, \
	    $(call ECO_ORFS,$*) ABSTRACT_SOURCE=6_abstract CORNERS=$(corner) do-generate_abstract > /dev/null &&) \
	  rm -rf $(call ECO_VIEWS,$*) && mkdir -p $(call ECO_VIEWS,$*) && \
	  cp $(call ECO_RESULTS,$*)/6_final.gds $(call ECO_VIEWS,$*)/$*.gds && \
	  cp $(call ECO_RESULTS,$*)/$*.lef $(call ECO_VIEWS,$*)/$*.lef && \
	  cp $(call ECO_RESULTS,$*)/$*_slow.lib $(call ECO_VIEWS,$*)/$*_SS.lib && \
	  cp $(call ECO_RESULTS,$*)/$*_typical.lib $(call ECO_VIEWS,$*)/$*_TT.lib && \
	  cp $(call ECO_RESULTS,$*)/$*_fast.lib $(call ECO_VIEWS,$*)/$*_FF.lib && \
	  cp $(call ECO_RESULTS,$*)/6_final.v $(call ECO_VIEWS,$*)/$*.v && \
	  cp $(call ECO_RESULTS,$*)/6_final.spef $(call ECO_VIEWS,$*)/$*.spef && \
	  cp $(call ECO_RESULTS,$*)/6_final.sdc $(call ECO_VIEWS,$*)/$*.sdc && \
	  ls -l $(call ECO_VIEWS,$*))

# stand-alone SDC of each mode, as the flow's mode_sdc stage writes it
ECO_MODE_SDC = $(FLOW_BUILD_ROOT)/eco/$1/mode_sdc

$(foreach level,$(ECO_VIEW_LEVELS),$(FLOW_BUILD_ROOT)/eco/$(level)/stamps/mode_sdc): \
$(FLOW_BUILD_ROOT)/eco/%/stamps/mode_sdc: $(FLOW_BUILD_ROOT)/eco/%/stamps/eco FORCE
	$(call flow_if_changed,$@,$< $(FLOW_ROOT)/flow/scripts/write_mode_sdc.tcl $(sort $(wildcard $(FLOW_SDC_DIR)/*.sdc)), \
	  rm -rf $(call ECO_MODE_SDC,$*) && mkdir -p $(call ECO_MODE_SDC,$*) && \
	  $(foreach mode,$(FLOW_MODES),$(call ECO_ORFS,$*) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/write_mode_sdc.tcl \
	    RUN_LOG_NAME_STEM=write_$(mode)_sdc MODE_SDC=$(FLOW_SDC_DIR)/$*.$(mode).sdc \
	    OUTPUT_SDC=$(call ECO_MODE_SDC,$*)/$*.$(mode).sdc > /dev/null && ) \
	  ls -l $(call ECO_MODE_SDC,$*))

# The final netlist against the patched RTL, in functional mode: the scan
# output, which the RTL ties low, is compared on neither side. Repair may
# have used any of the flow's threshold voltages.
ECO_FINAL_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))

# stage targets per level: make eco-mie_top, views-eco-mie_top and so on
$(foreach level,$(ECO_VIEW_LEVELS), \
  $(eval .PHONY: eco-$(level) views-eco-$(level) mode_sdc-eco-$(level)) \
  $(eval eco-$(level): $(FLOW_BUILD_ROOT)/eco/$(level)/stamps/eco) \
  $(eval views-eco-$(level): $(FLOW_BUILD_ROOT)/eco/$(level)/stamps/views) \
  $(eval mode_sdc-eco-$(level): $(FLOW_BUILD_ROOT)/eco/$(level)/stamps/mode_sdc))

.PHONY: eqcheck-final-eco-mie_slice

eqcheck-final-eco-mie_slice: $(FLOW_BUILD_ROOT)/eco/mie_slice/stamps/eco
	SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIBS="$(ECO_FINAL_LIBS) $(SYNTH_SRAM_LIBS_eco-mie_slice)" \
	SYNTH_BLACKBOXES="" \
	SYNTH_RTL="$(SYNTH_RTL_eco-mie_slice)" \
	SYNTH_PARAMS="$(SYNTH_PARAMS_eco-mie_slice)" \
	EQCHECK_NETLIST=$(call ECO_FINAL,mie_slice)/mie_slice.v \
	EQCHECK_WORK=$(call ECO_WORK,mie_slice)/eqcheck_final \
	EQCHECK_REMOVE_PORTS=scan_out \
	sh tools/eqcheck/run.sh mie_slice $(SYNTH_DIR_eco-mie_slice)
