# Testbench and reference model

.PHONY: bench bench-verilator bench-four-state model-test vectors

bench:
	tb/run.sh all

bench-verilator:
	tb/run.sh verilator

bench-four-state:
	tb/run.sh four-state

model-test:
	python3 model/mie_model.py

vectors:
	python3 model/gen_vectors.py

# Project cases beside the testbench's (tb/own): tb/own/mie_tb.patch on a copy
# of tb/ adds tb/own/mie_tb_own_tests.svh and its runs, tb/own/runs.txt.
# BENCH_OWN_MODE picks the simulators as for tb/run.sh.
OWN_TB_DIR = build/tb-own/tb
BENCH_OWN_MODE ?= all

.PHONY: bench-own test-bench-own-fault
bench-own: build/tb-own/tb.applied
	tb/run.sh --bench $(OWN_TB_DIR) --build build/tb-own/run $(BENCH_OWN_MODE)

build/tb-own/tb.applied: tb/own/mie_tb.patch tb/own/mie_tb_own_tests.svh tb/own/runs.txt \
		$(sort $(wildcard tb/*.sv tb/*.svh))
	rm -rf $(OWN_TB_DIR) $@
	mkdir -p $(OWN_TB_DIR)
	cp tb/*.sv tb/*.svh tb/own/mie_tb_own_tests.svh tb/own/runs.txt $(OWN_TB_DIR)/
	patch -d build/tb-own -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < tb/own/mie_tb.patch \
		|| { rm -rf $(OWN_TB_DIR); exit 1; }
	touch $@

# Bad input: the project cases on the RTL with the fault of
# tests/cases/bench_busy_after_error must fail, with the case's own message.
test-bench-own-fault: build/tb-own/tb.applied
	rm -rf build/tb-own/fault
	mkdir -p build/tb-own/fault
	cp -r rtl build/tb-own/fault/rtl
	patch -d build/tb-own/fault -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - \
		< tests/cases/bench_busy_after_error/first_entry.patch
	if tb/run.sh --bench $(OWN_TB_DIR) --rtl build/tb-own/fault/rtl --build build/tb-own/fault/run \
			$(BENCH_OWN_MODE) busy_after_error; then \
		echo "FAIL  the project cases passed on the faulty RTL"; exit 1; fi
	grep -q "busy_after_error: STATUS reads .* BUSY still set" build/tb-own/fault/run/logs/*busy_after_error*.log \
		|| { echo "FAIL  the fault was not caught by busy_after_error's STATUS.BUSY check"; exit 1; }
	echo "PASS  busy_after_error fails on the faulty RTL"
