# Akimiski-STEQ build and check targets, run from the project's root

PYTHON ?= python3
SIGNOFF_OUT = build/signoff_runs

.PHONY: all model check-vectors lint bench mutants ci ci-sim ci-flow signoff clean

all: place-part

include flow/Makefile.flow

# Reference model, its vectors and the protocol models (outside CI)
model:
	$(PYTHON) model/steq_model.py --selftest
	$(PYTHON) model/steq_model.py --all --out tests/cases
	command -v rumur >/dev/null || (apt-get update -qq && apt-get install -y -qq rumur)
	bash model/murphi/run.sh

check-vectors:
	rm -rf build/vectors
	$(PYTHON) model/steq_model.py --selftest
	$(PYTHON) model/steq_model.py --all --out build/vectors
	diff -r build/vectors tests/cases

# RTL lint with the platform's memory models
FAKERAM_MODELS = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/,fakeram_256x128.v fakeram_256x64.v fakeram7_256x32.v)

lint:
	verilator --lint-only -Wno-fatal -Irtl rtl/*.v $(FAKERAM_MODELS) --top-module steq_node

# Sign-off on the sources: lock, design and bench at both levels
bench:
	signoff run signoff/steq_part.toml --only lock,design,bench --out $(SIGNOFF_OUT)/part_bench
	signoff run signoff/steq_node.toml --only lock,design,bench --out $(SIGNOFF_OUT)/node_bench

mutants:
	signoff run signoff/steq_node.toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/node_mutants

# What CI runs on every landing: simulation and the partition's flow side by
# side, each logging to its own file
ci:
	mkdir -p build/ci
	$(MAKE) ci-sim > build/ci/sim.log 2>&1 & sim=$$!; \
	$(MAKE) ci-flow > build/ci/flow.log 2>&1; flow=$$?; \
	wait $$sim; sim=$$?; \
	tail -n 40 build/ci/sim.log; tail -n 40 build/ci/flow.log; \
	echo "CI: simulation exit $$sim, flow exit $$flow"; \
	test $$sim -eq 0 -a $$flow -eq 0

ci-sim: check-vectors bench mutants

ci-flow: place-part check-floorplan early

clean:
	rm -rf build/*
