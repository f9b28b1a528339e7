# Valemount-DES build

SHELL        := /bin/bash
PYTHON       ?= python3
SIGNOFF      ?= signoff
CONFIG       := signoff/valemount_des.toml
THREADS      ?= 8

.PHONY: all model cases bench ci signoff clean

all: place

include flow/flow.mk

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

clean:
	rm -rf build/*
