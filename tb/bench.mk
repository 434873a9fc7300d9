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
