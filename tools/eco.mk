# ECO revision of the slice, placed and routed on the base revision's final database
#   make eco-mie_slice                build/eco/mie_slice/final and its results/ (6_final.*)
#   make views-eco-mie_slice          build/eco/mie_slice/views: GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF, SDC
#   make eqcheck-final-eco-mie_slice  proves the ECO's final netlist equal to the patched RTL
# Include after tools/flow.mk and eco/eco.mk, whose variables and stamps this file uses.

ECO_WORK    = $(FLOW_BUILD_ROOT)/eco/$1
ECO_RESULTS = $(FLOW_BUILD_ROOT)/eco/$1/results/asap7/$1/base
ECO_FINAL   = $(FLOW_BUILD_ROOT)/eco/$1/final
ECO_VIEWS   = $(FLOW_BUILD_ROOT)/eco/$1/views
ECO_ORFS    = $(call FLOW_ORFS,$1) WORK_HOME=$(call ECO_WORK,$1)

# The start is the base revision's final database as it stands: the flow is
# not run again for it, and only a missing one is built.
ECO_BASE_FILES = $(addprefix $(call FLOW_RESULTS,$1)/,6_final.odb 6_final.sdc) \
                 $(addprefix $(call FLOW_BUILD,$1)/final/$1,.v .def)

$(foreach file,$(call ECO_BASE_FILES,mie_slice),$(eval $(file): ; $$(MAKE) --no-print-directory final-mie_slice))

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

# Views as the flow's abstract stage makes them: one corner a session, from
# the extracted database and an SDC without set_driving_cell.
$(foreach level,$(ECO_LEVELS),$(FLOW_BUILD_ROOT)/eco/$(level)/stamps/views): \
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

# The final netlist against the patched RTL, in functional mode: the scan
# output, which the RTL ties low, is compared on neither side. Repair may
# have used any of the flow's threshold voltages.
ECO_FINAL_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))

.PHONY: eco-mie_slice views-eco-mie_slice eqcheck-final-eco-mie_slice
eco-mie_slice: $(FLOW_BUILD_ROOT)/eco/mie_slice/stamps/eco
views-eco-mie_slice: $(FLOW_BUILD_ROOT)/eco/mie_slice/stamps/views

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
