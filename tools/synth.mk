# Synthesis and equivalence of the three levels
#   make synth-mie_slice       build/mie_slice/synth/mie_slice.v and synth.log
#   make eqcheck-mie_slice     proves that netlist equal to the RTL
# A stage is redone when the content of its inputs changes, not their dates.
# Another include can add a level with $(eval $(call synth_level,NAME)) after
# setting its sources and constraints, SYNTH_TOP_NAME (the module),
# SYNTH_DIR_NAME (the output folder) and SYNTH_DEPENDS_NAME (targets that make
# its sources).

GATESYN ?= gatesyn
SYNTH_THREADS ?= 4
SYNTH_VT ?= RVT LVT
SYNTH_LEVELS := mie_slice mie_version mie_top

# libraries at the slow corner, SRAMs last
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_CELL_LIBS = $(foreach vt,$(SYNTH_VT),$(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
SYNTH_SRAM_LIBS_mie_slice = $(ASAP7_LIB_DIR)/fakeram7_64x256.lib
SYNTH_SRAM_LIBS_mie_version = $(ASAP7_LIB_DIR)/fakeram_256x128.lib
SYNTH_SRAM_LIBS_mie_top =

# DFFHQx4 and the other flops here have no scan twin.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*

# sources; the top takes the partitions as black boxes
SYNTH_RTL_mie_slice = $(sort $(wildcard rtl/common/*.v rtl/slice/*.v))
SYNTH_RTL_mie_version = $(sort $(wildcard rtl/common/*.v rtl/version/*.v))
SYNTH_RTL_mie_top = $(sort $(wildcard rtl/common/*.v rtl/slice/*.v rtl/version/*.v rtl/top/*.v))
SYNTH_BLACKBOXES_mie_top = mie_slice mie_version

# constraints read by synthesis
SYNTH_SDC_mie_slice = constraints/mie_slice.func.sdc constraints/partition.sdc constraints/scan_func.sdc
SYNTH_SDC_mie_version = constraints/mie_version.func.sdc constraints/partition.sdc constraints/scan_func.sdc
SYNTH_SDC_mie_top = constraints/mie_top.func.sdc constraints/mie_top.common.sdc constraints/scan_func.sdc

# parameters of a level's top, as NAME=VALUE
SYNTH_PARAMS_mie_slice ?=
SYNTH_PARAMS_mie_version ?=
SYNTH_PARAMS_mie_top ?=

.PHONY: synth synth-force $(addprefix synth-,$(SYNTH_LEVELS)) $(addprefix eqcheck-,$(SYNTH_LEVELS))
synth: $(addprefix synth-,$(SYNTH_LEVELS))

define synth_level
SYNTH_TOP_$(1) ?= $(1)
SYNTH_DIR_$(1) ?= build/$(1)/synth
synth_dir_$(1) = $$(SYNTH_DIR_$(1))
synth_netlist_$(1) = $$(SYNTH_DIR_$(1))/$$(SYNTH_TOP_$(1)).v
synth_inputs_$(1) = $$(SYNTH_RTL_$(1)) $$(SYNTH_SDC_$(1)) tools/synth.tcl tools/synth.mk

# content stamp: rewritten only when a source, setting or tool version changes
$$(synth_dir_$(1))/inputs.sha256: synth-force $$(SYNTH_DEPENDS_$(1))
	@mkdir -p $$(@D)
	@{ sha256sum $$(synth_inputs_$(1)) $$(SYNTH_CELL_LIBS) $$(SYNTH_SRAM_LIBS_$(1)); \
	   echo "$$(SYNTH_VT) | $$(SYNTH_PARAMS_$(1)) | $$(SYNTH_DONT_USE)"; \
	   $(GATESYN) --version; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$$(synth_netlist_$(1)): $$(synth_dir_$(1))/inputs.sha256
	rm -rf $$(synth_dir_$(1))/stages
	SYNTH_THREADS=$$(SYNTH_THREADS) \
	SYNTH_LIBS="$$(SYNTH_CELL_LIBS) $$(SYNTH_SRAM_LIBS_$(1))" \
	SYNTH_DONT_USE="$$(SYNTH_DONT_USE)" \
	SYNTH_BLACKBOXES="$$(SYNTH_BLACKBOXES_$(1))" \
	SYNTH_RTL="$$(SYNTH_RTL_$(1))" \
	$(GATESYN) tools/synth.tcl $$(SYNTH_TOP_$(1)) $$(synth_dir_$(1)) $$(SYNTH_PARAMS_$(1)) > $$(synth_dir_$(1))/synth.log 2>&1 \
		|| { tail -20 $$(synth_dir_$(1))/synth.log; exit 1; }
	@grep 'FLOW-040' $$(synth_dir_$(1))/synth.log || true
	@cat $$(synth_dir_$(1))/vt_share.txt

.PHONY: synth-$(1) eqcheck-$(1)
synth-$(1): $$(synth_netlist_$(1))

eqcheck-$(1): $$(synth_netlist_$(1))
	SYNTH_THREADS=$$(SYNTH_THREADS) \
	SYNTH_LIBS="$$(SYNTH_CELL_LIBS) $$(SYNTH_SRAM_LIBS_$(1))" \
	SYNTH_BLACKBOXES="$$(SYNTH_BLACKBOXES_$(1))" \
	SYNTH_RTL="$$(SYNTH_RTL_$(1))" \
	SYNTH_PARAMS="$$(SYNTH_PARAMS_$(1))" \
	sh tools/eqcheck/run.sh $$(SYNTH_TOP_$(1)) $$(synth_dir_$(1))
endef

$(foreach level,$(SYNTH_LEVELS),$(eval $(call synth_level,$(level))))
