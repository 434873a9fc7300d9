# ECO revision: the frozen RTL with eco/rtl.patch applied, and its slice
#   make eco-rtl                 build/eco/rtl, a patched copy of rtl/
#   make synth-eco-mie_slice     build/eco/mie_slice/synth/mie_slice.v
#   make eqcheck-eco-mie_slice   proves that netlist equal to the patched RTL
#   make eco-bench               the ECO testbench (eco/bench.patch) on the patched RTL
# Include after tools/synth.mk, whose level template this file uses.

ECO_RTL_DIR = build/eco/rtl
ECO_RTL_INPUTS = eco/rtl.patch $(sort $(shell find rtl -type f))

.PHONY: eco-rtl eco-force
eco-rtl: build/eco/rtl.applied

# content stamp: rewritten only when the patch or a frozen source changes
build/eco/rtl.sha256: eco-force
	@mkdir -p $(@D)
	@sha256sum $(ECO_RTL_INPUTS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The patch must apply exactly. A copy that fails is removed, so that no later
# stage reads a half-patched tree.
build/eco/rtl.applied: build/eco/rtl.sha256
	rm -rf $(ECO_RTL_DIR) $@
	cp -r rtl $(ECO_RTL_DIR)
	patch -d build/eco -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < eco/rtl.patch \
		|| { rm -rf $(ECO_RTL_DIR); exit 1; }
	cp $< $@

# patched slice as a synthesis level of its own
SYNTH_TOP_eco-mie_slice = mie_slice
SYNTH_DIR_eco-mie_slice = build/eco/mie_slice/synth
SYNTH_DEPENDS_eco-mie_slice = build/eco/rtl.applied
SYNTH_RTL_eco-mie_slice = $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(SYNTH_RTL_mie_slice))
SYNTH_SDC_eco-mie_slice = $(SYNTH_SDC_mie_slice)
SYNTH_SRAM_LIBS_eco-mie_slice = $(SYNTH_SRAM_LIBS_mie_slice)
SYNTH_PARAMS_eco-mie_slice = $(SYNTH_PARAMS_mie_slice)

ifndef synth_level
$(error eco/eco.mk needs tools/synth.mk, included before it)
endif
$(eval $(call synth_level,eco-mie_slice))

# ECO testbench: eco/bench.patch on a copy of tb/, run on the patched RTL in
# both simulators like make bench
ECO_TB_DIR = build/eco/tb

.PHONY: eco-bench
eco-bench: build/eco/rtl.applied build/eco/tb.applied
	tb/run.sh --rtl $(ECO_RTL_DIR) --bench $(ECO_TB_DIR) --build build/eco/bench all

build/eco/tb.applied: eco/bench.patch $(sort $(shell find tb -type f))
	rm -rf $(ECO_TB_DIR) $@
	mkdir -p $(@D)
	cp -r tb $(ECO_TB_DIR)
	patch -d build/eco -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < eco/bench.patch \
		|| { rm -rf $(ECO_TB_DIR); exit 1; }
	touch $@
