# Valemount-DES hand-off views

# The routed database is read, never built, from here: make route builds it.
HANDOFF_DB         ?= $(FLOW_RESULTS)/6_final.odb
HANDOFF_GDS        ?= $(FLOW_RESULTS)/6_final.gds
HANDOFF_DIR        ?= $(CURDIR)/$(BUILD)/handoff
HANDOFF_PARASITICS ?= extract
HANDOFF_THREADS    ?= 4
HANDOFF_CORNERS    := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES      := func shift
HANDOFF_SLOW       := ss_100C_1v60
HANDOFF_SIGNOFF    ?= $(HANDOFF_DIR)/signoff
BENCH_LOGS         ?= $(BUILD)/signoff/valemount_des$(OUTLINE_SUFFIX)$(SUFFIX)/bench/run.test=workload,seed=*.log
CLOCK_REPORT       ?= scripts/clock_report.tcl

# The layout views (GDS, abstract, netlists, SPEF, database copy, trunk latency) are written once. Each grade
# gets its own timing models and constraints, named valemount_des (75 MHz) and valemount_des_90.
HANDOFF_GRADES     ?= $(GRADES)
HANDOFF_VIEWS      := $(foreach grade,$(HANDOFF_GRADES),valemount_des$(call grade_suffix,$(grade)))
HANDOFF_LAYOUT_SDC := constraints/func$(call grade_suffix,$(LAYOUT_GRADE)).sdc

# The parasitics do not depend on the grade, so the reference extraction runs with the 75 MHz configuration.
HANDOFF_CONFIG     := signoff/valemount_des$(OUTLINE_SUFFIX).toml
HANDOFF_CONFIG_FILES := $(HANDOFF_CONFIG) signoff/valemount_des$(OUTLINE_SUFFIX).limits.toml signoff/valemount_des_common.toml \
	signoff/valemount_des$(OUTLINE_SUFFIX)_files.toml

# The compact outline sits 272.0 um higher than the L against the abutted PHY, so its abstract's met5 pins are the
# L's moved down by as much (flow/outline_reference.json holds the L's, written by scripts/check_outline.py).
OUTLINE_SHIFT      := $(if $(filter compact,$(OUTLINE)),272.0,0)

HANDOFF_OPENROAD = HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_PARASITICS=$(HANDOFF_PARASITICS) \
	KIT_VIEWS=$(KIT_VIEWS) openroad -exit -no_init -threads $(HANDOFF_THREADS)
HANDOFF_PROGRESS = grep --line-buffered -E '^(handoff_views:|Error)'

.PHONY: handoff handoff-views handoff-checks slot-latency

# GDS, abstract, netlists, SPEF and trunk latency, and for each grade Liberty at each corner and SDC for each mode
handoff: handoff-checks
	@test -n "$(HANDOFF_VIEWS)" || { echo "handoff: FAIL no grade in HANDOFF_GRADES"; exit 1; }
	@test -f $(HANDOFF_GDS) || { echo "handoff: FAIL $(HANDOFF_GDS) is missing"; exit 1; }
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/valemount_des.gds
	cd $(HANDOFF_DIR) && sha256sum valemount_des.gds valemount_des.lef valemount_des.v valemount_des.pg.v \
		$(foreach corner,$(HANDOFF_CORNERS),valemount_des_$(corner).spef) \
		$(foreach view,$(HANDOFF_VIEWS),$(foreach corner,$(HANDOFF_CORNERS),$(view)_$(corner).lib) \
		$(foreach mode,$(HANDOFF_MODES),$(view)_$(mode).sdc)) \
		trunk_latency_$(HANDOFF_SLOW).txt clock_report_$(HANDOFF_SLOW).txt > SHA256SUMS
	@echo "handoff: PASS views of grades $(HANDOFF_GRADES) in $(HANDOFF_DIR), listed in SHA256SUMS"

# everything but the GDS, so that early views can be written from an unrouted database too
handoff-views: | $(KIT_FILES)
	@test -f $(HANDOFF_DB) || { echo "handoff: FAIL $(HANDOFF_DB) is missing"; exit 1; }
	mkdir -p $(HANDOFF_DIR)
	rm -f $(HANDOFF_DIR)/valemount_des*
	set -o pipefail; HANDOFF_STEP=database $(HANDOFF_OPENROAD) -log $(HANDOFF_DIR)/database.log \
		scripts/handoff_views.tcl | $(HANDOFF_PROGRESS)
	set -o pipefail; for corner in $(HANDOFF_CORNERS); do \
		HANDOFF_STEP=corner HANDOFF_CORNER=$$corner $(HANDOFF_OPENROAD) -log $(HANDOFF_DIR)/corner_$$corner.log \
			scripts/handoff_views.tcl | $(HANDOFF_PROGRESS) || exit 1; \
	done
	set -o pipefail; for view in $(HANDOFF_VIEWS); do \
		suffix=$${view#valemount_des}; \
		for corner in $(HANDOFF_CORNERS); do \
			HANDOFF_STEP=liberty HANDOFF_CORNER=$$corner HANDOFF_VIEW=$$view HANDOFF_SDC=constraints/func$$suffix.sdc \
				$(HANDOFF_OPENROAD) -log $(HANDOFF_DIR)/liberty$${suffix}_$$corner.log scripts/handoff_views.tcl \
				| $(HANDOFF_PROGRESS) || exit 1; \
		done; \
		for mode in $(HANDOFF_MODES); do \
			HANDOFF_STEP=mode HANDOFF_CORNER=$(HANDOFF_SLOW) HANDOFF_MODE=$$mode HANDOFF_VIEW=$$view \
				HANDOFF_SDC=constraints/$$mode$$suffix.sdc $(HANDOFF_OPENROAD) -log $(HANDOFF_DIR)/mode$${suffix}_$$mode.log \
				scripts/handoff_views.tcl | $(HANDOFF_PROGRESS) || exit 1; \
		done; \
	done
# The clock report judges its own targets and may fail, and the latencies are handed over either way.
	-CLOCK_DB=$(HANDOFF_DIR)/valemount_des.odb CLOCK_CORNER=$(HANDOFF_SLOW) CLOCK_MODE=func CLOCK_SDC=$(HANDOFF_LAYOUT_SDC) \
		CLOCK_PARASITICS=$(HANDOFF_DIR)/valemount_des_$(HANDOFF_SLOW).spef KIT_VIEWS=$(KIT_VIEWS) \
		openroad -exit -no_init -threads $(HANDOFF_THREADS) $(CLOCK_REPORT) > $(HANDOFF_DIR)/clock_report_$(HANDOFF_SLOW).txt 2>&1
	grep '^clock_report: trunk latency' $(HANDOFF_DIR)/clock_report_$(HANDOFF_SLOW).txt | sed 's/^clock_report: //' \
		> $(HANDOFF_DIR)/trunk_latency_$(HANDOFF_SLOW).txt
	@cat $(HANDOFF_DIR)/trunk_latency_$(HANDOFF_SLOW).txt
	@if ! grep -q 'region' $(HANDOFF_DIR)/trunk_latency_$(HANDOFF_SLOW).txt || grep -q 'FAIL' $(HANDOFF_DIR)/trunk_latency_$(HANDOFF_SLOW).txt; then \
		echo "handoff: FAIL no trunk latency for every region, see $(HANDOFF_DIR)/clock_report_$(HANDOFF_SLOW).txt"; exit 1; fi

# slot latency pin to pin: the grade's bench worst figure with the routed delays at the slow corner
slot-latency:
	set -o pipefail; SLOT_DB=$(HANDOFF_DIR)/valemount_des.odb SLOT_SPEF=$(HANDOFF_DIR)/valemount_des_$(HANDOFF_SLOW).spef \
		SLOT_GRADE=$(GRADE) SLOT_SDC=constraints/func$(SUFFIX).sdc SLOT_BENCH_LOGS='$(BENCH_LOGS)' KIT_VIEWS=$(KIT_VIEWS) \
		openroad -exit -no_init -threads $(HANDOFF_THREADS) -log $(HANDOFF_DIR)/slot_latency$(SUFFIX).log scripts/slot_latency.tcl \
		| grep --line-buffered -E '^(slot_latency:|FIGURE |Error)'

# Check every view against the routed database before it is handed over. Each check ends on a PASS line,
# and make stops at the first one that does not.
handoff-checks: handoff-views
# Run sign-off's own extraction for the SPEF check unless a run newer than the database and the configuration
# is there. The database is compared by date only: as a prerequisite, make would rebuild the flow.
	if [ ! -f $(HANDOFF_SIGNOFF)/report.json ] || [ $(HANDOFF_DB) -nt $(HANDOFF_SIGNOFF)/report.json ] || \
		$(foreach file,$(HANDOFF_CONFIG_FILES),[ $(file) -nt $(HANDOFF_SIGNOFF)/report.json ] ||) false; then \
		$(SIGNOFF) run $(HANDOFF_CONFIG) --only parasitics -j $(HANDOFF_THREADS) --out $(HANDOFF_SIGNOFF); fi
	set -o pipefail; CHECK_DB=$(HANDOFF_DB) CHECK_LEF=$(HANDOFF_DIR)/valemount_des.lef \
		openroad -exit -no_init -threads $(HANDOFF_THREADS) -log $(HANDOFF_DIR)/check_lef.log scripts/check_lef.tcl \
		| grep --line-buffered -E '^(check_lef:|Error)'
	grep -q '^check_lef: PASS' $(HANDOFF_DIR)/check_lef.log
	set -o pipefail; $(PYTHON) scripts/check_outline.py --reference flow/outline_reference.json --shift $(OUTLINE_SHIFT) \
		$(HANDOFF_DIR)/valemount_des.lef | tee $(HANDOFF_DIR)/check_outline.log
	grep -q '^check_outline: PASS' $(HANDOFF_DIR)/check_outline.log
	set -o pipefail; $(PYTHON) scripts/check_spef.py --signoff-run $(HANDOFF_SIGNOFF) --database $(HANDOFF_DB) \
		$(foreach corner,$(HANDOFF_CORNERS),--spef $(corner)=$(HANDOFF_DIR)/valemount_des_$(corner).spef \
		--log $(corner)=$(HANDOFF_DIR)/corner_$(corner).log) | tee $(HANDOFF_DIR)/check_spef.log
	grep -q '^check_spef: PASS' $(HANDOFF_DIR)/check_spef.log
	set -o pipefail; for view in $(HANDOFF_VIEWS); do \
		suffix=$${view#valemount_des}; \
		for corner in $(HANDOFF_CORNERS); do \
			CHECK_CORNER=$$corner CHECK_DB=$(HANDOFF_DIR)/valemount_des.odb CHECK_SPEF=$(HANDOFF_DIR)/valemount_des_$$corner.spef \
				CHECK_LIB=$(HANDOFF_DIR)/$${view}_$$corner.lib CHECK_SDC=constraints/func$$suffix.sdc KIT_VIEWS=$(KIT_VIEWS) \
				openroad -exit -no_init -threads $(HANDOFF_THREADS) -log $(HANDOFF_DIR)/check_liberty$${suffix}_$$corner.log \
				scripts/check_liberty.tcl | grep --line-buffered -E '^(check_liberty:|Error)' || exit 1; \
			grep -q '^check_liberty: [^ ]* PASS' $(HANDOFF_DIR)/check_liberty$${suffix}_$$corner.log || exit 1; \
		done; \
	done
	set -o pipefail; for view in $(HANDOFF_VIEWS); do \
		suffix=$${view#valemount_des}; \
		$(PYTHON) scripts/check_sdc.py --netlist $(HANDOFF_DIR)/valemount_des.v \
			--liberty $(SC_LIB_DIR)/sky130_fd_sc_hd__$(HANDOFF_SLOW).lib --liberty $(KIT_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lib \
			$(foreach mode,$(HANDOFF_MODES),--sdc $(mode)$$suffix=$(HANDOFF_DIR)/$${view}_$(mode).sdc) --threads $(HANDOFF_THREADS) \
			--log-dir $(HANDOFF_DIR) | tee $(HANDOFF_DIR)/check_sdc$$suffix.log || exit 1; \
		grep -q '^check_sdc: PASS' $(HANDOFF_DIR)/check_sdc$$suffix.log || exit 1; \
	done
