# Protocol models: make model [MURPHI_FAULT=name of a fault constant]

MURPHI_BUILD := build/murphi
MURPHI_LIMIT := 300
MURPHI_CFLAGS := -O2 -mcx16
MURPHI_MODELS := messages messages_wide pipeline pipeline_pair

# message model at three regions and two ways, where a fill can wait behind other work
MURPHI_WIDE := -e 's/^  NREGION : 2;/  NREGION : 3;/' -e 's/^  NWAY : 1;/  NWAY : 2;/' \
               -e 's/^  VMAX : 3;/  VMAX : 1;/' -e 's/^  WAIT_BOUND : 1;/  WAIT_BOUND : 3;/'

# pipeline with a second spill-queue entry, so two lookups can follow each other
MURPHI_PAIR := -e 's/^  NSPILL : 1;/  NSPILL : 2;/'

MURPHI_FAULT ?= NONE
MURPHI_SET_FAULT := -e 's/^  $(MURPHI_FAULT) : 0;/  $(MURPHI_FAULT) : 1;/'

# copies are made on every run, so a change of MURPHI_FAULT always takes effect
.PHONY: model $(addprefix $(MURPHI_BUILD)/,$(addsuffix .m,$(MURPHI_MODELS)))

model: $(addprefix $(MURPHI_BUILD)/,$(addsuffix .log,$(MURPHI_MODELS)))

$(MURPHI_BUILD)/messages.m: murphi/messages.m
	mkdir -p $(MURPHI_BUILD)
	sed $(MURPHI_SET_FAULT) $< > $@

$(MURPHI_BUILD)/messages_wide.m: murphi/messages.m
	mkdir -p $(MURPHI_BUILD)
	sed $(MURPHI_WIDE) $(MURPHI_SET_FAULT) $< > $@

$(MURPHI_BUILD)/pipeline.m: murphi/pipeline.m
	mkdir -p $(MURPHI_BUILD)
	sed $(MURPHI_SET_FAULT) $< > $@

$(MURPHI_BUILD)/pipeline_pair.m: murphi/pipeline.m
	mkdir -p $(MURPHI_BUILD)
	sed $(MURPHI_PAIR) $(MURPHI_SET_FAULT) $< > $@

$(MURPHI_BUILD)/%.c: $(MURPHI_BUILD)/%.m
	@if [ "$(MURPHI_FAULT)" != NONE ] && ! grep -q '^  $(MURPHI_FAULT) : 1;' $<; then \
	  echo "$*: has no $(MURPHI_FAULT), runs without a fault"; fi
	rumur --threads 2 --deadlock-detection stuck --output $@ $<

$(MURPHI_BUILD)/%: $(MURPHI_BUILD)/%.c
	cc $(MURPHI_CFLAGS) -o $@ $< -lpthread

# the log is kept only for a clean run, so a failed model is checked again next time
$(MURPHI_BUILD)/%.log: $(MURPHI_BUILD)/%
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(MURPHI_LIMIT) ./$< > $@.run 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -E 'states, .* rules fired|cover .* hit|Assertion failed|violated|deadlock' $@.run | sed 's/^[[:space:]]*/  /'; \
	echo "$*: exit $$status after $$((end - start)) s"; \
	if [ $$status -eq 124 ]; then echo "$*: FAIL, over $(MURPHI_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $@.run; then echo "$*: FAIL, see $@.run"; exit 1; fi; \
	echo "$*: pass"; mv $@.run $@
