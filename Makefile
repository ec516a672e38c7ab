# Akimiski-STEQ build and check targets, run from the project's root

PYTHON ?= python3
SIGNOFF_OUT = build/signoff_runs

.PHONY: all model check-vectors lint bench mutants coverage coverage-part coverage-node ci ci-sim ci-flow signoff \
	signoff-runs signoff-part signoff-node own-checks own-checks-netlist own-checks-signoff views \
	power-sources clean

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
	mkdir -p build/lint
	$(PYTHON) tests/benches/sim_models.py build/lint/cells.v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
	verilator --lint-only -Wno-fatal -Irtl rtl/*.v $(FAKERAM_MODELS) build/lint/cells.v --top-module steq_node

# Sign-off on the sources: lock, design and bench at both levels
bench:
	signoff run signoff/steq_part.toml --only lock,design,bench --out $(SIGNOFF_OUT)/part_bench
	signoff run signoff/steq_node.toml --only lock,design,bench --out $(SIGNOFF_OUT)/node_bench

mutants:
	signoff run signoff/steq_node.toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/node_mutants

# Line and branch coverage of the bench, at each level (in CI from RTL freeze)
coverage: coverage-part coverage-node

coverage-part:
	signoff run signoff/steq_part.toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/part_coverage

coverage-node:
	signoff run signoff/steq_node.toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/node_coverage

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

# The coverage runs include the bench at each level; they and the mutants
# run side by side, each with its own folder.
ci-sim: check-vectors
	$(MAKE) -j 3 coverage-part coverage-node mutants

ci-flow: place-part check-floorplan early

# Sign-off of both levels from the sources to GDS, outside CI
# Each level's full run goes to build/signoff/NAME, where the node's run finds
# the partition's. The project's own checks follow, and every one of them
# runs even when an earlier one fails.
SIGNOFF_RUNS = build/signoff
PART_FINAL = $(PART_ECO)/6_final
NODE_FINAL = $(NODE_ECO)/6_final

# The partition's sign-off runs beside the node's build, and the own checks
# on the final netlists beside the node's sign-off; the checks that read the
# sign-off runs follow them. Every check runs even when an earlier one fails.
signoff: eco-part part-views
	mkdir -p build
	status=0; \
	$(MAKE) signoff-part > build/signoff_part_make.log 2>&1 & part=$$!; \
	built=0; $(MAKE) eco-node power-sources || built=1; \
	wait $$part || status=1; \
	if [ $$built -eq 0 ]; then \
	  $(MAKE) own-checks-netlist > build/own_checks_netlist.log 2>&1 & own=$$!; \
	  $(MAKE) signoff-node || status=1; \
	  $(MAKE) own-checks-signoff || status=1; \
	  wait $$own || status=1; \
	  cat build/own_checks_netlist.log; \
	  $(MAKE) views || status=1; \
	else \
	  status=1; \
	fi; \
	exit $$status

# SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

signoff-runs: signoff-part signoff-node

signoff-part:
	signoff run signoff/steq_part.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_RUNS)/steq_part 2>&1 | tee build/signoff_part.log || true
	grep -q '^SIGNOFF PASS' build/signoff_part.log

signoff-node:
	signoff run signoff/steq_node.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_RUNS)/steq_node 2>&1 | tee build/signoff_node.log || true
	grep -q '^SIGNOFF PASS' build/signoff_node.log

own-checks:
	status=0; $(MAKE) own-checks-netlist || status=1; $(MAKE) own-checks-signoff || status=1; exit $$status

# On the final netlists alone
own-checks-netlist:
	status=0; \
	scripts/scan_shift.sh $(PART_FINAL).v $(PART_RESULTS)/chains.txt part || status=1; \
	scripts/scan_shift.sh $(NODE_FINAL).v $(NODE_RESULTS)/chains.txt node || status=1; \
	scripts/four_state.sh --netlist $(NODE_FINAL).v --netlist $(PART_FINAL).v || status=1; \
	scripts/power_down.sh --netlist $(NODE_FINAL).v --netlist $(PART_FINAL).v || status=1; \
	scripts/check_upf.sh flow/steq_node.upf $(NODE_FINAL).v $(PART_FINAL).v || status=1; \
	exit $$status

# On the sign-off runs of both levels
own-checks-signoff:
	status=0; \
	scripts/check_targets.sh $(PART_FINAL).odb $(NODE_FINAL).odb $(SIGNOFF_RUNS)/steq_node || status=1; \
	scripts/flat_timing.sh $(SIGNOFF_RUNS)/steq_node $(SIGNOFF_RUNS)/steq_part || status=1; \
	scripts/top_drop.sh || status=1; \
	scripts/top_drop.sh --lumped --work build/top_drop_lumped || status=1; \
	exit $$status

# Hand-off views and reports of both levels, from the final databases and
# their sign-off runs
views:
	scripts/handoff_views.sh build/handoff $(NODE_ECO)/6_final $(PART_ECO)/6_final \
	  $(SIGNOFF_RUNS)/steq_node $(SIGNOFF_RUNS)/steq_part $(PART_VIEWS)

# Supply sources for sign-off's drop analysis, from the node's floorplan. The
# committed files must equal what the floorplan gives.
power-sources: floorplan-node
	mkdir -p build/sources
	NODE_ODB=$(NODE_RESULTS)/2_floorplan.odb NODE_SOURCES=build/sources/steq_node_sources.toml \
	  PART_SOURCES=build/sources/steq_part_sources.toml \
	  openroad -no_init -exit scripts/power_sources.tcl > build/sources/power_sources.log 2>&1
	diff -I '^# Generated' build/sources/steq_node_sources.toml signoff/steq_node_sources.toml
	diff -I '^# Generated' build/sources/steq_part_sources.toml signoff/steq_part_sources.toml

clean:
	rm -rf build/*
