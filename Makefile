# Valemount-DES build

SHELL        := /bin/bash
PYTHON       ?= python3
SIGNOFF      ?= signoff
CONFIG       := signoff/valemount_des.toml
THREADS      ?= 8

.PHONY: all model cases bench ci signoff clean xcheck scan-sim

all: place

include flow/flow.mk
include flow/handoff.mk

# reference model and generated cases
model:
	$(PYTHON) model/selftest.py

cases:
	$(PYTHON) model/generate_cases.py

# testbench on the RTL through the sign-off command
bench:
	$(SIGNOFF) run $(CONFIG) --only design,bench --out build/signoff/bench -j $(THREADS)

# checks of every landing
ci:
	bash scripts/run_ci.sh

# flow to GDS, hand-off views, the whole sign-off run and the project's own checks on the routed design
signoff:
	THREADS=$(THREADS) bash scripts/signoff.sh

clean:
	rm -rf build/*

# four-state reset check on the synthesized netlist
xcheck: $(FLOW_RESULTS)/1_synth.odb
	bash scripts/xcheck.sh $(FLOW_RESULTS)/1_2_yosys.v

# scan shift through every chain on the newest placed netlist
scan-sim:
	mkdir -p build/scan
	openroad -exit -no_init -threads 1 -log build/scan/write_netlist.log \
		<(printf 'read_db %s\nwrite_verilog build/scan/placed.v\n' $(PLACED_DB)) > /dev/null
	bash scripts/scan_shift_sim.sh build/scan/placed.v $(FLOW_RESULTS)/scan_chains.json
