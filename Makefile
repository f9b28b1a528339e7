# Valemount-DES build

SHELL        := /bin/bash
PYTHON       ?= python3
SIGNOFF      ?= signoff
THREADS      ?= 8

# speed grade: 75 (core_clk 13.333 ns) or 90 (11.111 ns), on one layout
GRADES       := 75 90
GRADE        ?= 75
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE must be one of $(GRADES), not '$(GRADE)')
endif
grade_suffix  = $(if $(filter 75,$(1)),,_$(1))
SUFFIX       := $(call grade_suffix,$(GRADE))
DESIGN_FILE  := design$(SUFFIX).json

# outline: the L (l) or the compact derivative with the bottom leg cut (compact), each in a build folder of its own
OUTLINES     := l compact
OUTLINE      ?= l
ifeq ($(filter $(OUTLINE),$(OUTLINES)),)
$(error OUTLINE must be one of $(OUTLINES), not '$(OUTLINE)')
endif
export OUTLINE
OUTLINE_SUFFIX := $(if $(filter compact,$(OUTLINE)),_compact)
BUILD        := build$(if $(filter compact,$(OUTLINE)),/compact)
CONFIG       := signoff/valemount_des$(OUTLINE_SUFFIX)$(SUFFIX).toml

# Figures of the layout alone (clock tree, trunk latency) are taken with the constraints of the grade that the
# flow closes. They do not depend on the core_clk period.
LAYOUT_GRADE := 90

.PHONY: all model cases bench ci signoff clean xcheck scan-sim paths exception-table probes power-report gating-probes equiv reset-probe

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
	$(SIGNOFF) run $(CONFIG) --only design,bench --out $(BUILD)/signoff/bench$(SUFFIX) -j $(THREADS)

# the bench's runs with the probes on RTL signals
probes:
	bash scripts/probe_runs.sh

# the clock gate probes on the RTL, or on a hierarchical netlist given as GATING_NETLIST
GATING_THREADS ?= 4
gating-probes:
	GATING_THREADS=$(GATING_THREADS) bash scripts/gating_probes.sh $(GATING_NETLIST)

# the output port proved equal to release 1.2's, and the proof seen to fail on a changed copy
equiv:
	bash scripts/equiv_check.sh --self-test

# the core copy of hresetn at both core_clk periods
reset-probe:
	bash scripts/reset_probe.sh

# checks of every landing
ci:
	bash scripts/run_ci.sh

# flow to GDS, hand-off views, the whole sign-off run and the project's own checks on the routed design
signoff:
	THREADS=$(THREADS) OUTLINE=$(OUTLINE) bash scripts/signoff.sh

clean:
	rm -rf build/*

# four-state reset check on the synthesized netlist
xcheck: $(FLOW_RESULTS)/1_synth.odb
	bash scripts/xcheck.sh $(FLOW_RESULTS)/1_2_yosys.v

# scan shift through every chain on the newest placed netlist
scan-sim:
	mkdir -p $(BUILD)/scan
	openroad -exit -no_init -threads 1 -log $(BUILD)/scan/write_netlist.log \
		<(printf 'read_db %s\nwrite_verilog $(BUILD)/scan/placed.v\n' $(PLACED_DB)) > /dev/null
	SCAN_SIM_DIR=$(BUILD)/scan/sim bash scripts/scan_shift_sim.sh $(BUILD)/scan/placed.v $(FLOW_RESULTS)/scan_chains.json

# ten worst setup paths of each mode at ss and hold paths at ff, on the hand-off views, with the grade's constraints
PATHS_DIR ?= $(BUILD)/paths$(SUFFIX)
PATHS_THREADS ?= 2
PATH_CASES := func:ss_100C_1v60:setup shift:ss_100C_1v60:setup func:ff_n40C_1v95:hold shift:ff_n40C_1v95:hold
paths:
	mkdir -p $(PATHS_DIR)
	set -o pipefail; for case in $(PATH_CASES); do \
		IFS=: read mode corner check <<< "$$case"; \
		PATHS_HANDOFF=$(HANDOFF_DIR) PATHS_CORNER=$$corner PATHS_MODE=$$mode PATHS_CHECK=$$check \
			PATHS_SDC=constraints/$${mode}$(SUFFIX).sdc PATHS_OUT=$(PATHS_DIR)/$${mode}_$${corner}_$$check.json KIT_VIEWS=$(KIT_VIEWS) \
			openroad -exit -no_init -threads $(PATHS_THREADS) -log $(PATHS_DIR)/$${mode}_$${corner}_$$check.log scripts/path_report.tcl \
			| grep -E '^path_report:' & \
	done; \
	for job in $$(jobs -p); do wait $$job || exit 1; done
	set -o pipefail; { echo "path_table: grade $(GRADE) MHz, constraints/func$(SUFFIX).sdc and constraints/shift$(SUFFIX).sdc"; \
		$(PYTHON) scripts/path_table.py 10 $(foreach case,$(PATH_CASES),$(PATHS_DIR)/$(subst :,_,$(case)).json); } \
		| tee $(PATHS_DIR)/worst_paths.txt

# endpoints that each timing exception covers, per mode, on the routed database at ss, with the grade's constraints
EXCEPTION_DIR ?= $(BUILD)/exceptions$(SUFFIX)
exception-table:
	mkdir -p $(EXCEPTION_DIR)
	set -o pipefail; for mode in func shift; do \
		EXCEPTION_MODE=$$mode EXCEPTION_SDC=constraints/$${mode}$(SUFFIX).sdc EXCEPTION_DB=$(FLOW_RESULTS)/6_final.odb \
		EXCEPTION_OUT=$(EXCEPTION_DIR) KIT_VIEWS=$(KIT_VIEWS) \
		openroad -exit -no_init -threads 4 -log $(EXCEPTION_DIR)/$$mode.log scripts/exception_table.tcl \
		| grep --line-buffered '^exception_table:' || exit 1; done
	@awk -F'\t' 'FNR > 1 && $$6 != "note" { total += $$6 } END { printf "exception_table: grade $(GRADE) MHz, both modes: %d endpoints counted per exception\n", total }' \
		$(EXCEPTION_DIR)/func.tsv $(EXCEPTION_DIR)/shift.tsv

# power at ss, tt and ff on the workload and idle activity of the netlist, from the hand-off views, at the
# grade's core_clk period and with its func constraints
POWER_NETLIST  ?= $(FLOW_RESULTS)/6_final.v
POWER_DB       ?= $(HANDOFF_DIR)/valemount_des.odb
POWER_SPEF_DIR ?= $(HANDOFF_DIR)
power-report:
	POWER_NETLIST=$(POWER_NETLIST) POWER_DB=$(POWER_DB) POWER_SPEF_DIR=$(POWER_SPEF_DIR) POWER_OUT=$(BUILD)/power$(SUFFIX) \
		POWER_DESIGN=$(DESIGN_FILE) POWER_SDC=constraints/func$(SUFFIX).sdc \
		POWER_THREADS=$(if $(filter-out 1 2 3 4,$(THREADS)),4,$(THREADS)) KIT_VIEWS=$(KIT_VIEWS) bash scripts/power_report.sh
