# Valemount-DES flow targets

FLOW_DIR     := $(CURDIR)/$(BUILD)/flow
FLOW_VARIANT ?= rtl
FLOW_RESULTS := $(FLOW_DIR)/results/sky130hd/valemount_des/$(FLOW_VARIANT)
FLOW_LOGS    := $(FLOW_DIR)/logs/sky130hd/valemount_des/$(FLOW_VARIANT)
KIT_VIEWS    := $(FLOW_DIR)/kit
SC_LIB_DIR   := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_DIR) FLOW_VARIANT=$(FLOW_VARIANT) \
	OUTLINE=$(OUTLINE) KIT_VIEWS=$(KIT_VIEWS) LIB_FILES="$(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(KIT_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lib"

FLOW_RTL       := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)
SYNTH_INPUTS   := $(FLOW_RTL) \
                  constraints/flow.sdc constraints/func_90.sdc constraints/func.sdc constraints/common.sdc
FLOOR_INPUTS   := flow/outline_$(OUTLINE).mk flow/pins.tcl flow/scan_swap.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl
PLACE_INPUTS   := flow/read_buffers.tcl flow/place_ports.tcl flow/scan_stitch.tcl flow/padding.tcl flow/place_repair.tcl
CTS_INPUTS     := flow/clock_trunk.tcl flow/trunk_$(OUTLINE).tcl flow/post_cts.tcl
GRT_INPUTS     := flow/global_route.tcl flow/global_route_check.tcl flow/padding.tcl
# Outlines whose global route ends with the trunk detour trim (flow/global_route_detours.tcl, which then runs
# flow/global_route_check.tcl); the file enters their global route stamp only.
TRUNK_DETOUR_OUTLINES := l
GRT_DETOURS    := $(if $(filter $(OUTLINE),$(TRUNK_DETOUR_OUTLINES)),flow/global_route_detours.tcl)
GRT_INPUTS     += $(GRT_DETOURS)
ROUTE_INPUTS   := flow/final_report.tcl
# Outlines whose routed trunks are trimmed before the fill cells go in (flow/route_trunk_trim.sh), a stage with a
# stamp of its own between detailed routing and fill: the router's database becomes 5_2_route_base.odb, and the
# trimmed one 5_2_route.odb, which the fill step reads. The compact outline is not among them (taking it would
# change its signed-off layout rt-30).
ROUTE_TRIM_OUTLINES := l
ROUTE_TRIM     := $(if $(filter $(OUTLINE),$(ROUTE_TRIM_OUTLINES)),flow/route_trunk_trim.sh flow/route_trunk_latest.tcl flow/route_trunk_trim.py)

# Each stage's stamp takes the sections of flow/config.mk that no earlier stage reads, named by the first
# word of their heading (a comment after a blank line), so that a late setting reruns only the later stages.
CONFIG_SECTIONS_synth     := preamble design SRAM corners run synthesis
CONFIG_SECTIONS_floorplan := floorplan routing
CONFIG_SECTIONS_place     := placement timing
CONFIG_SECTIONS_cts       := clock
CONFIG_SECTIONS_grt       := global
CONFIG_SECTIONS_route     := detailed finish
CONFIG_SECTIONS := $(foreach stage,synth floorplan place cts grt route,$(CONFIG_SECTIONS_$(stage)))

.PHONY: kit-views synth floorplan place cts grt route trunk-corrections ci-place check-floorplan early timing-report class-report layout-picture readme-picture

# kit views for the flow
KIT_FILES := $(KIT_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lib $(KIT_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
kit-views: $(KIT_FILES)

$(KIT_VIEWS)/%.lib $(KIT_VIEWS)/%.lef:
	bash scripts/kit_views.sh $(KIT_VIEWS)

# input stamps: a stamp is rewritten only when the content of its inputs changes, so a
# fresh checkout (new file dates) reuses the stages that a kept build folder already has
STAMPS := $(FLOW_DIR)/stamps
STAMP_INPUTS_synth     = $(SYNTH_INPUTS) $(STAMPS)/config.synth
STAMP_INPUTS_floorplan = $(STAMPS)/synth.sha $(FLOOR_INPUTS) $(STAMPS)/config.floorplan
STAMP_INPUTS_place     = $(STAMPS)/floorplan.sha $(PLACE_INPUTS) $(STAMPS)/config.place
STAMP_INPUTS_cts       = $(STAMPS)/place.sha $(CTS_INPUTS) $(STAMPS)/config.cts
STAMP_INPUTS_grt       = $(STAMPS)/cts.sha $(GRT_INPUTS) $(STAMPS)/config.grt
STAMP_INPUTS_route     = $(STAMPS)/grt.sha $(ROUTE_INPUTS) $(STAMPS)/config.route
STAMP_INPUTS_trim      = $(STAMPS)/route.sha $(ROUTE_TRIM)

$(STAMPS)/%.sha: FORCE
	@mkdir -p $(STAMPS)
	@awk -v known=" $(CONFIG_SECTIONS) " '/^# / && NR > 1 && previous == "" { name = $$2; sub(/:$$/, "", name); \
		if (!index(known, " " name " ")) { print "stamp: flow/config.mk section " name " belongs to no stage"; bad = 1 } } \
		{ previous = $$0 } END { exit bad }' flow/config.mk
	@awk -v want=" $(CONFIG_SECTIONS_$*) " 'BEGIN { keep = index(want, " preamble ") > 0 } \
		/^# / && NR > 1 && previous == "" { name = $$2; sub(/:$$/, "", name); keep = index(want, " " name " ") > 0 } keep { print } { previous = $$0 }' \
		flow/config.mk > $(STAMPS)/config.$*
	@sha256sum $(STAMP_INPUTS_$*) | sed 's| $(CURDIR)/| |' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $* inputs changed"; fi

.PHONY: FORCE
FORCE:

# stages, each rerun when the content of its own inputs changes
$(FLOW_RESULTS)/1_synth.odb: $(STAMPS)/synth.sha | $(KIT_FILES)
	rm -f $(FLOW_RESULTS)/1_*
	$(ORFS) synth

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(STAMPS)/floorplan.sha
	$(ORFS) do-floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(STAMPS)/place.sha
	$(ORFS) do-place

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(STAMPS)/cts.sha
	$(ORFS) do-cts

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(STAMPS)/grt.sha
	$(ORFS) do-5_1_grt $(if $(GRT_DETOURS),POST_GLOBAL_ROUTE_TCL=$(CURDIR)/$(GRT_DETOURS))

ifeq ($(ROUTE_TRIM),)
$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_1_grt.odb $(STAMPS)/route.sha
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(ORFS) do-finish do-gds
else
$(FLOW_RESULTS)/5_2_route_base.odb: $(FLOW_RESULTS)/5_1_grt.odb $(STAMPS)/route.sha
	$(ORFS) do-5_2_route
	mv $(FLOW_RESULTS)/5_2_route.odb $@

$(FLOW_RESULTS)/5_2_route.odb: $(FLOW_RESULTS)/5_2_route_base.odb $(STAMPS)/trim.sha
	THREADS=8 bash flow/route_trunk_trim.sh $< $(FLOW_RESULTS)/5_1_grt.sdc $@ $(FLOW_RESULTS) $(FLOW_LOGS) \
		$(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(KIT_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lib

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_2_route.odb
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	$(ORFS) do-finish do-gds
endif

synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
grt: $(FLOW_RESULTS)/5_1_grt.odb
route: $(FLOW_RESULTS)/6_final.odb

# Trunk corrections measured on the outline's routed layout: the hand-off copy of the database and its slow
# corner's SPEF in a folder of their own, the clock report, and each region's routed latest sink against the tree
# step's estimate, written to flow/trunk_OUTLINE.tcl. A change there reruns the flow from the tree step.
TRUNK_DIR := $(CURDIR)/$(BUILD)/trunk
TRUNK_RUN ?= unnamed
# regions whose leaf trees the flow now builds otherwise than in the measured run keep no allowance
TRUNK_KEEP_NONE ?=
trunk-corrections: | $(KIT_FILES)
	@test -f $(FLOW_RESULTS)/6_final.odb || { echo "trunk_corrections: FAIL $(FLOW_RESULTS)/6_final.odb is missing"; exit 1; }
	mkdir -p $(TRUNK_DIR)
	set -o pipefail; for step in database corner; do \
		HANDOFF_STEP=$$step HANDOFF_CORNER=ss_100C_1v60 HANDOFF_DB=$(FLOW_RESULTS)/6_final.odb HANDOFF_DIR=$(TRUNK_DIR) \
			KIT_VIEWS=$(KIT_VIEWS) openroad -exit -no_init -threads 4 -log $(TRUNK_DIR)/$$step.log scripts/handoff_views.tcl \
			| grep --line-buffered -E '^(handoff_views:|Error)' || exit 1; \
	done
	-CLOCK_DB=$(TRUNK_DIR)/valemount_des.odb CLOCK_CORNER=ss_100C_1v60 CLOCK_MODE=func CLOCK_SDC=constraints/func_90.sdc \
		CLOCK_PARASITICS=$(TRUNK_DIR)/valemount_des_ss_100C_1v60.spef KIT_VIEWS=$(KIT_VIEWS) \
		openroad -exit -no_init -threads 4 scripts/clock_report.tcl > $(TRUNK_DIR)/clock_report.txt 2>&1
	$(PYTHON) scripts/trunk_corrections.py --cts-log $(FLOW_LOGS)/4_1_cts.log --clock-report $(TRUNK_DIR)/clock_report.txt \
		--run $(TRUNK_RUN) --outline $(OUTLINE) --out flow/trunk_$(OUTLINE).tcl --table $(TRUNK_DIR)/corrections.txt \
		--keep-none "$(TRUNK_KEEP_NONE)"

# CI: through global placement, then the flow's own checks
CI_LOG := $(FLOW_LOGS)/ci_place_check.log
ci-place: $(FLOW_RESULTS)/2_floorplan.odb
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	CI_DB=3_3_place_gp.odb FLOW_RESULTS=$(FLOW_RESULTS) KIT_VIEWS=$(KIT_VIEWS) DIE_AREA="$(shell sed -n 's/^export DIE_AREA *= *//p' flow/outline_$(OUTLINE).mk)" \
		openroad -exit -no_init -threads 8 -log $(CI_LOG) scripts/ci_place_check.tcl > /dev/null
	grep '^ci_place_check:' $(CI_LOG)
	@if grep -E 'STA-03[6-9][0-9]|not found|no valid objects' $(CI_LOG); then \
		echo "ci_place_check: constraints: FAIL names above match nothing"; exit 1; \
	else echo "ci_place_check: constraints: PASS every name matches"; fi
	@grep -q '^ci_place_check: PASS' $(CI_LOG)
	$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(FLOW_RESULTS)/3_3_place_gp.odb

# the newest placed database: after placement, else after global placement (as CI leaves it)
PLACED_DB := $(or $(shell ls -t $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_3_place_gp.odb 2>/dev/null | head -1),$(FLOW_RESULTS)/3_place.odb)

CHECK_DB ?= $(PLACED_DB)
CHECK_OUTLINE ?= $(OUTLINE)
check-floorplan:
	openroad -python -exit scripts/check_floorplan.py $(CHECK_DB) flow/config.mk $(CHECK_OUTLINE)

# sign-off's early checks (constraints and taps) on the placed database, for each grade
early:
	signoff run signoff/valemount_des$(OUTLINE_SUFFIX).toml --early $(PLACED_DB) -j $(or $(THREADS),8) --out $(BUILD)/signoff/early
	signoff run signoff/valemount_des$(OUTLINE_SUFFIX)_90.toml --early $(PLACED_DB) -j $(or $(THREADS),8) --out $(BUILD)/signoff/early_90

TIMING_DB  ?= 3_place.odb
TIMING_SDC ?= constraints/func_90.sdc
timing-report: $(FLOW_RESULTS)/3_place.odb
	TIMING_DB=$(TIMING_DB) TIMING_SDC=$(TIMING_SDC) FLOW_RESULTS=$(FLOW_RESULTS) KIT_VIEWS=$(KIT_VIEWS) \
		openroad -exit -no_init -threads 8 scripts/timing_report.tcl | tee $(FLOW_DIR)/timing_report.txt

# setup slack by path class at ss on the hand-off database, with the grade's constraints
CLASS_SDC ?= constraints/func$(SUFFIX).sdc
CLASS_DIR ?= $(BUILD)/classes
class-report:
	mkdir -p $(CLASS_DIR)
	set -o pipefail; CLASS_DB=$(HANDOFF_DIR)/valemount_des.odb CLASS_SPEF=$(HANDOFF_DIR)/valemount_des_ss_100C_1v60.spef \
		CLASS_SDC=$(CLASS_SDC) CLASS_CORNER=ss_100C_1v60 CLASS_OUT=$(CLASS_DIR)/$(basename $(notdir $(CLASS_SDC))).tsv \
		KIT_VIEWS=$(KIT_VIEWS) openroad -exit -no_init -threads 4 -log $(CLASS_DIR)/$(basename $(notdir $(CLASS_SDC))).log \
		scripts/class_report.tcl | grep --line-buffered '^class_report:'

layout-picture: $(FLOW_RESULTS)/3_place.odb
	bash scripts/layout_picture.sh $(FLOW_RESULTS)/3_place.odb $(FLOW_DIR)/valemount_des_place.png

# The README picture comes from the routed database only, so a missing route stops the target
# instead of drawing the placement without its clock trunk.
README_DB ?= $(FLOW_RESULTS)/6_final.odb
readme-picture:
	bash scripts/layout_picture.sh $(README_DB) $(FLOW_DIR)/readme/valemount_des$(OUTLINE_SUFFIX)_layout.png 800
	cp $(FLOW_DIR)/readme/valemount_des$(OUTLINE_SUFFIX)_layout.png doc/valemount_des$(OUTLINE_SUFFIX)_layout.png
