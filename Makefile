# Sheetra-SBP build

DESIGN_JSON ?= design.json
SETTINGS ?= flow/settings.tcl
FLOW_DIR := build/flow
LOG_DIR := $(FLOW_DIR)/logs
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
SDC_FILES := $(wildcard constraints/*.sdc)

export DESIGN_JSON
export QT_QPA_PLATFORM := offscreen

# Run a tool with its log and its time and memory figures
RUN = /usr/bin/time -f "%e s %M kB" -o $(LOG_DIR)/$(1).time
OPENROAD = openroad -no_init -exit

# A failed stage leaves no checkpoint behind
.DELETE_ON_ERROR:

.PHONY: all synth floorplan pdn place check-floorplan bench clean-flow FORCE

all: place check-floorplan

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
pdn: $(FLOW_DIR)/3_pdn.odb
place: $(FLOW_DIR)/4_place.odb

# Stage inputs
# A stage reruns when the hash of its inputs changes, not their dates. The hash
# file is rewritten only when its content differs.
SYNTH_INPUTS := $(DESIGN_JSON) $(RTL_FILES) flow/1_synth.tcl flow/settings.tcl
FLOORPLAN_INPUTS := $(FLOW_DIR)/1_synth.v flow/2_floorplan.tcl flow/settings.tcl
PDN_INPUTS := $(FLOW_DIR)/2_floorplan.odb flow/3_pdn.tcl flow/settings.tcl
PLACE_INPUTS := $(FLOW_DIR)/3_pdn.odb flow/4_place.tcl flow/scan_stitch.tcl flow/timing.tcl \
	flow/check_mode.tcl flow/shrink_image.py $(SDC_FILES) flow/settings.tcl

define hash_rule
$(FLOW_DIR)/$(1).hash: FORCE $(2)
	@mkdir -p $(LOG_DIR)
	@new=$$$$(sha256sum $(2) | sha256sum | cut -d' ' -f1); \
	if [ "$$$$(cat $$@ 2>/dev/null)" != "$$$$new" ]; then echo "$$$$new" > $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call hash_rule,1_synth,$(SYNTH_INPUTS)))
$(eval $(call hash_rule,2_floorplan,$(FLOORPLAN_INPUTS)))
$(eval $(call hash_rule,3_pdn,$(PDN_INPUTS)))
$(eval $(call hash_rule,4_place,$(PLACE_INPUTS)))

# Synthesis
$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/1_synth.hash
	@echo "Synthesis of $(words $(RTL_FILES)) RTL files"
	$(call RUN,1_synth) yosys -c flow/1_synth.tcl > $(LOG_DIR)/1_synth.log 2>&1 || \
		{ tail -20 $(LOG_DIR)/1_synth.log; exit 1; }
	@cat $(FLOW_DIR)/reports/1_synth_cells.txt

# Floorplan, pad ring and macros
$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_floorplan.hash
	@echo "Floorplan"
	$(call RUN,2_floorplan) $(OPENROAD) flow/2_floorplan.tcl > $(LOG_DIR)/2_floorplan.log 2>&1 || \
		{ tail -20 $(LOG_DIR)/2_floorplan.log; exit 1; }
	@grep "^Floorplan:" $(LOG_DIR)/2_floorplan.log

# Power grid
$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/3_pdn.hash
	@echo "Power grid"
	$(call RUN,3_pdn) $(OPENROAD) flow/3_pdn.tcl > $(LOG_DIR)/3_pdn.log 2>&1 || \
		{ tail -20 $(LOG_DIR)/3_pdn.log; exit 1; }
	@grep "^PDN:\|PSM-0040" $(LOG_DIR)/3_pdn.log

# Placement, scan stitching and the test-mode timing checks
$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/4_place.hash
	@echo "Placement"
	$(call RUN,4_place) $(OPENROAD) flow/4_place.tcl > $(LOG_DIR)/4_place.log 2>&1 || \
		{ tail -20 $(LOG_DIR)/4_place.log; exit 1; }
	@grep "^Scan:\|^Constraints:\|^Place:" $(LOG_DIR)/4_place.log
	python3 flow/shrink_image.py $(FLOW_DIR)/4_place_full.png $(FLOW_DIR)/4_place.png 5
	for mode in func shift capture; do \
		MODE=$$mode DATABASE=$(FLOW_DIR)/4_place.odb $(call RUN,4_place_$$mode) \
			$(OPENROAD) flow/check_mode.tcl > $(LOG_DIR)/4_place_$$mode.log 2>&1 || \
			{ tail -20 $(LOG_DIR)/4_place_$$mode.log; exit 1; }; \
		grep "^Constraints:\|^Timing:" $(LOG_DIR)/4_place_$$mode.log; \
	done

# Floorplan and scan targets on the placed database
check-floorplan: $(FLOW_DIR)/4_place.odb
	SETTINGS=$(SETTINGS) $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a layout with too few spare groups, on one with too
# much spare area and on one with a group pulled apart
BAD_FLOORPLAN_DIR := build/checks/bad_floorplan

.PHONY: bad-check-floorplan
bad-check-floorplan: $(FLOW_DIR)/4_place.odb
	@mkdir -p $(BAD_FLOORPLAN_DIR)
	@for case in "sparse:lie over" "heavy:of the standard-cell area, over" "spread:from its group centre, over"; do \
	    mode=$${case%%:*}; expected=$${case#*:}; \
	    echo "== bad floorplan, $$mode spares"; \
	    PLACED_DB=$< MODE=$$mode OUTPUT=$(BAD_FLOORPLAN_DIR)/$$mode.odb $(OPENROAD) scripts/bad_spares.tcl \
	        > $(BAD_FLOORPLAN_DIR)/$$mode.make.log 2>&1 || { cat $(BAD_FLOORPLAN_DIR)/$$mode.make.log; exit 1; }; \
	    if SETTINGS=$(SETTINGS) PLACED_DB=$(BAD_FLOORPLAN_DIR)/$$mode.odb $(OPENROAD) scripts/check_floorplan.tcl \
	        > $(BAD_FLOORPLAN_DIR)/$$mode.log 2>&1; then \
	        cat $(BAD_FLOORPLAN_DIR)/$$mode.log; echo "bad floorplan: FAIL the check passed the $$mode spares"; exit 1; fi; \
	    grep "FAIL: .*$$expected" $(BAD_FLOORPLAN_DIR)/$$mode.log || \
	        { cat $(BAD_FLOORPLAN_DIR)/$$mode.log; echo "bad floorplan: FAIL no spare failure for the $$mode spares"; exit 1; }; \
	    echo "bad floorplan: PASS the check failed the $$mode spares"; \
	done

bench:
	$(MAKE) -f tb/bench.mk bench

clean-flow:
	rm -rf $(FLOW_DIR)

FORCE:

# Back-end stages and the project's own checks
include flow/backend.mk
include flow/views.mk
include scripts/checks.mk
include scripts/package.mk
include tb/kit_models.mk
include scripts/droop.mk
include formal/formal.mk

# Sign-off
# Everything is rebuilt from the checkout up to the ECO stage's database and its
# stream, and the sign-off command judges it while the project's own checks, the
# package checks, the floorplan check and the formal proofs run beside it. Both
# must pass. The sign-off log is shown once both have ended.
SIGNOFF_JOBS ?= 12
SIGNOFF_FLAGS ?=

.PHONY: signoff

signoff: eco picture
	@mkdir -p $(LOG_DIR)
	status=0; \
	signoff run signoff/sheetra_chip.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/sheetra_chip \
		> $(LOG_DIR)/signoff.log 2>&1 & signoff_pid=$$!; \
	$(MAKE) -k own-checks package-checks check-floorplan formal > $(LOG_DIR)/own_checks.log 2>&1; checks_status=$$?; \
	cat $(LOG_DIR)/own_checks.log; \
	python3 scripts/own_check_status.py $(LOG_DIR)/own_checks.log signoff/pending $$checks_status || status=1; \
	wait $$signoff_pid || status=1; \
	cat $(LOG_DIR)/signoff.log; \
	exit $$status
