# Release 1.2, a metal-only change of function on the release 1.1 database

ECO_DIR := build/eco
ECO_SOURCE_DIR := $(ECO_DIR)/src
ECO_PATCH := eco/release_1_2.patch
ECO_DESIGN_JSON := $(ECO_DIR)/design.json

# Bench runs that the patch adds
# The bench already holds the 12 runs that sign-off allows, so the patch adds
# the release 1.2 tests to the refusals run and lists no run here.
ECO_BENCH_RUNS :=

ECO_BASE_SOURCES = $(sort $(wildcard rtl/*.sv rtl/*.v tb/*.sv tb/*.v tb/*.mk tb/models/* model/*.py))

.PHONY: eco-sources eco-synth

eco-sources: $(ECO_DESIGN_JSON)
eco-synth: $(ECO_DIR)/1_synth.v

$(eval $(call hash_rule,eco_sources,$(ECO_BASE_SOURCES) $(ECO_PATCH) eco/design_json.py eco/eco.mk design.json))

# Copy rtl/, tb/ and the model, apply the patch, and write the model's cases again
$(ECO_DESIGN_JSON): $(FLOW_DIR)/eco_sources.hash
	@mkdir -p $(ECO_DIR)
	rm -rf $(ECO_SOURCE_DIR)
	mkdir -p $(ECO_SOURCE_DIR)/tests
	cp -r rtl tb model $(ECO_SOURCE_DIR)/
	patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCE_DIR) < $(ECO_PATCH)
	python3 $(ECO_SOURCE_DIR)/model/sheetra_model.py --out $(ECO_SOURCE_DIR)/tests/cases > $(ECO_DIR)/model.log 2>&1 || \
		{ tail -20 $(ECO_DIR)/model.log; exit 1; }
	python3 eco/design_json.py design.json $(ECO_SOURCE_DIR) $@ $(addprefix +test=,$(ECO_BENCH_RUNS))

ECO_RTL_FILES := $(addprefix $(ECO_SOURCE_DIR)/,$(RTL_FILES))

$(ECO_RTL_FILES): $(ECO_DESIGN_JSON)

# Synthesis of the patched RTL, the reference for the equivalence check
ECO_SYNTH_INPUTS = $(ECO_DESIGN_JSON) $(ECO_RTL_FILES) flow/1_synth.tcl flow/settings.tcl

$(eval $(call hash_rule,eco_synth,$(ECO_SYNTH_INPUTS)))

$(ECO_DIR)/1_synth.v: $(FLOW_DIR)/eco_synth.hash
	@mkdir -p $(ECO_DIR)/logs
	@echo "Synthesis of the release 1.2 RTL"
	FLOW_DIR=$(ECO_DIR) DESIGN_JSON=$(ECO_DESIGN_JSON) $(call RUN,eco_synth) yosys -c flow/1_synth.tcl \
		> $(ECO_DIR)/logs/1_synth.log 2>&1 || { tail -20 $(ECO_DIR)/logs/1_synth.log; exit 1; }
	@cat $(ECO_DIR)/reports/1_synth_cells.txt

# Metal ECO on the release 1.1 database
# The edits take spare cells by query and rewire them in the edited database.
# Only the new nets and the new branches of old nets are routed, on Metal2 and
# Metal3, in a scratch view where every other net is fixed. Via3 and every
# layer above it are held.
ECO_BASE_DB := $(FLOW_DIR)/eco.odb
ECO_EDITS := eco/release_1_2_edits.py
ECO_CHANGED_LAYERS := Metal1,Metal2,Metal3,Via1,Via2
ECO_OPENROAD_PYTHON = openroad -python -no_init -exit

ECO_MODES := func shift capture
ECO_CRITICAL_MARGIN := 0.3
ECO_CRITICAL := $(foreach mode,$(ECO_MODES),$(ECO_DIR)/critical_$(mode).txt)

$(eval $(call hash_rule,eco_critical,$(ECO_BASE_DB) $(FLOW_DIR)/eco_slow.spef $(FLOW_DIR)/eco_fast.spef \
	eco/critical_nets.tcl $(BACKEND_COMMON)))
$(eval $(call hash_rule,eco_edit,$(ECO_BASE_DB) $(ECO_EDITS) eco/metal_eco.py $(ECO_CRITICAL)))
$(eval $(call hash_rule,eco_route,$(ECO_DIR)/scratch.def eco/route.tcl flow/settings.tcl))
$(eval $(call hash_rule,eco_splice,$(ECO_DIR)/1_edit.odb $(ECO_DIR)/plan.json $(ECO_DIR)/scratch_routed.odb eco/metal_eco.py))
$(eval $(call hash_rule,eco_finish,$(ECO_DIR)/2_route.odb eco/finish.tcl $(BACKEND_COMMON)))
$(eval $(call hash_rule,eco_stream,$(ECO_DIR)/eco.def flow/9_gds.py flow/fill.py))

.PHONY: eco-metal eco-stream

eco-metal: $(ECO_DIR)/eco.odb
eco-stream: $(ECO_DIR)/eco.gds

# List the nets of near-critical paths in each mode, which new wires keep away from
$(ECO_DIR)/critical_%.txt: $(FLOW_DIR)/eco_critical.hash
	@mkdir -p $(ECO_DIR)/logs
	MODE=$* MARGIN=$(ECO_CRITICAL_MARGIN) DATABASE=$(ECO_BASE_DB) SPEF_PREFIX=$(FLOW_DIR)/eco OUTPUT=$@ \
		$(call RUN,eco_critical_$*) $(OPENROAD) eco/critical_nets.tcl > $(ECO_DIR)/logs/critical_$*.log 2>&1 || \
		{ tail -20 $(ECO_DIR)/logs/critical_$*.log; exit 1; }
	@grep "^critical_nets:" $(ECO_DIR)/logs/critical_$*.log

# Edit the netlist on the spares
$(ECO_DIR)/1_edit.odb: $(FLOW_DIR)/eco_edit.hash
	@mkdir -p $(ECO_DIR)/logs
	@echo "ECO, edits"
	ECO_ARGS="edit $(ECO_BASE_DB) $(ECO_EDITS) $@ $(ECO_DIR)/plan.json $(ECO_DIR)/scratch.def $(ECO_CHANGED_LAYERS) \
		$(ECO_CRITICAL)" \
		$(call RUN,eco_edit) $(ECO_OPENROAD_PYTHON) eco/metal_eco.py > $(ECO_DIR)/logs/1_edit.log 2>&1; \
		status=$$?; grep "^ECO:" $(ECO_DIR)/logs/1_edit.log; \
		if [ $$status -ne 0 ] || grep -q "ECO: FAIL" $(ECO_DIR)/logs/1_edit.log; then exit 1; fi

$(ECO_DIR)/plan.json $(ECO_DIR)/scratch.def: $(ECO_DIR)/1_edit.odb

# Route the changed nets
$(ECO_DIR)/scratch_routed.odb: $(FLOW_DIR)/eco_route.hash
	@echo "ECO, routing"
	ECO_SCRATCH_DEF=$(ECO_DIR)/scratch.def ECO_ROUTED_DB=$@ ECO_REPORT_PREFIX=$(ECO_DIR)/logs/route \
		ECO_BOTTOM_LAYER=Metal2 ECO_TOP_LAYER=Metal3 \
		$(call RUN,eco_route) $(OPENROAD) eco/route.tcl > $(ECO_DIR)/logs/route.log 2>&1 || \
		{ tail -20 $(ECO_DIR)/logs/route.log; exit 1; }
	@grep "^ECO route:" $(ECO_DIR)/logs/route.log

# Splice the routes into the edited database
$(ECO_DIR)/2_route.odb: $(FLOW_DIR)/eco_splice.hash
	@echo "ECO, splice"
	ECO_ARGS="splice $(ECO_DIR)/plan.json $(ECO_DIR)/scratch_routed.odb $(ECO_DIR)/scratch_routed.def $@ \
		$(ECO_CHANGED_LAYERS) $(ECO_DIR)/changed_nets.txt" \
		$(call RUN,eco_splice) $(ECO_OPENROAD_PYTHON) eco/metal_eco.py > $(ECO_DIR)/logs/splice.log 2>&1; \
		status=$$?; grep "^ECO:" $(ECO_DIR)/logs/splice.log; \
		if [ $$status -ne 0 ] || grep -q "ECO: FAIL" $(ECO_DIR)/logs/splice.log; then exit 1; fi

# Time the ECO database and write its netlists and parasitics
$(ECO_DIR)/eco.odb: $(FLOW_DIR)/eco_finish.hash
	@echo "ECO, timing and views"
	ECO_DIR=$(ECO_DIR) $(call RUN,eco_finish) $(OPENROAD) eco/finish.tcl > $(ECO_DIR)/logs/finish.log 2>&1 || \
		{ tail -20 $(ECO_DIR)/logs/finish.log; exit 1; }
	@grep "^ECO finish:" $(ECO_DIR)/logs/finish.log

$(ECO_DIR)/eco.def $(ECO_DIR)/eco.v $(ECO_DIR)/eco_pg.v $(ECO_DIR)/eco_slow.spef $(ECO_DIR)/eco_fast.spef \
	$(ECO_DIR)/eco_nominal.spef: $(ECO_DIR)/eco.odb

# Stream, seal ring and fill
$(ECO_DIR)/eco.gds: $(FLOW_DIR)/eco_stream.hash
	@echo "ECO, stream and fill"
	$(call RUN,eco_stream) $(KLAYOUT) -r flow/9_gds.py -rd def_file=$(ECO_DIR)/eco.def \
		-rd gds_file=$(ECO_DIR)/eco_stream.gds -rd work_dir=$(ECO_DIR) \
		-rd lef_files="$(STREAM_LEFS)" -rd cell_gds="$(STREAM_GDS)" > $(ECO_DIR)/logs/stream.log 2>&1 || \
		{ tail -20 $(ECO_DIR)/logs/stream.log; exit 1; }
	$(call RUN,eco_metal_fill) $(KLAYOUT) -r flow/fill.py -rd input_file=$(ECO_DIR)/eco_stream.gds \
		-rd output_file=$@ -rd def_file=$(ECO_DIR)/eco.def -rd report_file=$(ECO_DIR)/reports/eco_fill.txt \
		> $(ECO_DIR)/logs/fill.log 2>&1 || { tail -20 $(ECO_DIR)/logs/fill.log; exit 1; }
	@grep "^fill: density\|^fill: window" $(ECO_DIR)/logs/fill.log

# Release 1.2 database, stream and the equivalence reference
.PHONY: eco-release eco-checks spare_reach bad_spare_reach

eco-release: $(ECO_DIR)/eco.odb $(ECO_DIR)/eco.gds $(ECO_DIR)/1_synth.v

# Spares used and left, and the reach of the unused groups
SPARE_REACH_ODB ?= $(ECO_DIR)/eco.odb

eco-checks: spare_reach bad_spare_reach eco_timing bad_eco_timing

spare_reach:
	$(call checks_run,$(ECO_DIR)/checks/spare_reach.log,DATABASE=$(SPARE_REACH_ODB) \
	    $(checks_openroad) eco/spare_reach.tcl,^spare_reach: PASS)

# A reach of 20 um must fail
bad_spare_reach:
	@mkdir -p $(ECO_DIR)/checks
	@echo "== bad_spare_reach"
	@if DATABASE=$(SPARE_REACH_ODB) SPARE_REACH=20 $(checks_openroad) eco/spare_reach.tcl \
	    > $(ECO_DIR)/checks/bad_spare_reach.log 2>&1; then \
	    cat $(ECO_DIR)/checks/bad_spare_reach.log; echo "bad_spare_reach: FAIL the check passed its bad input"; exit 1; fi
	@grep "spare_reach: FAIL" $(ECO_DIR)/checks/bad_spare_reach.log && \
	    echo "bad_spare_reach: PASS the check failed on its bad input" || \
	    { cat $(ECO_DIR)/checks/bad_spare_reach.log; echo "bad_spare_reach: FAIL no verdict"; exit 1; }

# Spare map of the ECO layout
runs/spares_release_1_2.png: $(ECO_DIR)/eco.odb flow/spare_map.tcl flow/settings.tcl
	DATABASE=$< OUTPUT=$@ $(OPENROAD) flow/spare_map.tcl > $(ECO_DIR)/logs/spare_map.log 2>&1 || \
		{ tail -20 $(ECO_DIR)/logs/spare_map.log; exit 1; }

# Held masks against the release 1.1 stream, which this needs built
.PHONY: held-masks bad-held-masks

held-masks: $(ECO_DIR)/eco.gds $(FLOW_DIR)/eco.gds
	$(call checks_run,$(ECO_DIR)/checks/held_masks.log,$(KLAYOUT) -r eco/held_masks.py \
	    -rd base_file=$(FLOW_DIR)/eco.gds -rd eco_file=$(ECO_DIR)/eco.gds,^held_masks: PASS)

# Flow timing of every mode on the ECO database, against the flow's bars
ECO_TIMING_ODB ?= $(ECO_DIR)/eco.odb
ECO_TIMING_SPEF ?= $(ECO_DIR)/eco
ECO_TIMING_DIR ?= $(ECO_DIR)/checks/eco_timing
ECO_SETUP_BAR ?= 0.050
ECO_HOLD_BAR ?= 0.020

.PHONY: eco_timing bad_eco_timing

eco_timing:
	@mkdir -p $(ECO_TIMING_DIR)
	@for mode in func shift capture; do \
	    MODE=$$mode DATABASE=$(ECO_TIMING_ODB) SPEF_PREFIX=$(ECO_TIMING_SPEF) REPORT_PREFIX=$(ECO_TIMING_DIR)/eco \
	        $(checks_openroad) eco/mode_timing.tcl > $(ECO_TIMING_DIR)/$$mode.log 2>&1 || \
	        { tail -20 $(ECO_TIMING_DIR)/$$mode.log; echo "eco_timing: FAIL $$mode did not time"; exit 1; }; \
	    grep "^mode_timing:" $(ECO_TIMING_DIR)/$$mode.log || { echo "eco_timing: FAIL no figures for $$mode"; exit 1; }; \
	done
	@awk -v setup=$(ECO_SETUP_BAR) -v hold=$(ECO_HOLD_BAR) ' \
	    $$1 == "setup_wns_ns" { seen++; if ($$2 < setup) { print "eco_timing: " FILENAME " setup " $$2 " ns under " setup; bad++ } } \
	    $$1 == "hold_wns_ns" || $$1 == "hold_wns_slow_ns" { seen++; if ($$2 < hold) { print "eco_timing: " FILENAME " " $$1 " " $$2 " ns under " hold; bad++ } } \
	    END { if (seen != 9) { print "eco_timing: FAIL " seen " of 9 figures read"; exit 1 } \
	          if (bad) { print "eco_timing: FAIL " bad " figures under the bars"; exit 1 } \
	          print "eco_timing: PASS every mode meets " setup " ns setup and " hold " ns hold" }' \
	    $(ECO_TIMING_DIR)/eco_func.txt $(ECO_TIMING_DIR)/eco_shift.txt $(ECO_TIMING_DIR)/eco_capture.txt

# A setup bar of 5 ns must fail
bad_eco_timing:
	@mkdir -p $(ECO_DIR)/checks
	@echo "== bad_eco_timing"
	@if $(MAKE) --no-print-directory eco_timing ECO_SETUP_BAR=5.0 ECO_TIMING_DIR=$(ECO_DIR)/checks/bad_eco_timing \
	    > $(ECO_DIR)/checks/bad_eco_timing.log 2>&1; then \
	    cat $(ECO_DIR)/checks/bad_eco_timing.log; echo "bad_eco_timing: FAIL the check passed its bad input"; exit 1; fi
	@grep "eco_timing: FAIL" $(ECO_DIR)/checks/bad_eco_timing.log && \
	    echo "bad_eco_timing: PASS the check failed on its bad input" || \
	    { cat $(ECO_DIR)/checks/bad_eco_timing.log; echo "bad_eco_timing: FAIL no verdict"; exit 1; }

# A stream with one more Metal4 square must fail
bad-held-masks: $(ECO_DIR)/eco.gds $(FLOW_DIR)/eco.gds
	@mkdir -p $(ECO_DIR)/checks/bad_held_masks
	$(KLAYOUT) -r eco/damage_gds.py -rd input_file=$(ECO_DIR)/eco.gds \
	    -rd output_file=$(ECO_DIR)/checks/bad_held_masks/damaged.gds
	@echo "== bad_held_masks"
	@if $(KLAYOUT) -r eco/held_masks.py -rd base_file=$(FLOW_DIR)/eco.gds \
	    -rd eco_file=$(ECO_DIR)/checks/bad_held_masks/damaged.gds > $(ECO_DIR)/checks/bad_held_masks.log 2>&1; then \
	    cat $(ECO_DIR)/checks/bad_held_masks.log; echo "bad_held_masks: FAIL the check passed its bad input"; exit 1; fi
	@grep "held_masks: FAIL" $(ECO_DIR)/checks/bad_held_masks.log && \
	    echo "bad_held_masks: PASS the check failed on its bad input" || \
	    { cat $(ECO_DIR)/checks/bad_held_masks.log; echo "bad_held_masks: FAIL no verdict"; exit 1; }
