# Testbench runs on the PDK's SRAM models

KIT_MODELS_DIR       ?= build/kit_models
KIT_MODELS_REFERENCE ?= $(KIT_MODELS_DIR)/own
KIT_MODELS_THREADS   ?= 4
KIT_MODELS_PERIOD_NS ?= 8.333

KIT_MODELS_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MODELS_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_MODELS_QUERY = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))')
KIT_MODELS_MACROS   := $(call KIT_MODELS_QUERY,d["macros"])
KIT_MODELS_RTL      := $(call KIT_MODELS_QUERY,d["files"])
KIT_MODELS_BENCH    := $(call KIT_MODELS_QUERY,d["bench"]["files"])
KIT_MODELS_RUNS_ALL := $(call KIT_MODELS_QUERY,a.split("=")[1] for a in d["bench"]["plusargs"])

# Keep the pad models, drop the own SRAM models and the stuck-bit package
# The PDK models have no stuck-bit hook, so mbist_fault cannot run on them. The binary is built
# without the fault package, and asked for that run it stops with a fatal error.
KIT_MODELS_OWN_SRAM := $(foreach macro,$(KIT_MODELS_MACROS),tb/models/$(macro).sv) tb/models/sram_model_array.sv
KIT_MODELS_PADS     := $(filter-out $(KIT_MODELS_OWN_SRAM),$(wildcard tb/models/*.v tb/models/*.sv))
KIT_MODELS_FAULTS   := tb/memory_faults_pkg.sv
KIT_MODELS_TB       := $(filter-out $(KIT_MODELS_FAULTS),$(KIT_MODELS_BENCH))
KIT_MODELS_HOOKED   := mbist_fault
KIT_MODELS_RUNS     := $(filter-out $(KIT_MODELS_HOOKED),$(KIT_MODELS_RUNS_ALL))

# Take each macro and the behavioural core that it instantiates from the PDK
KIT_MODELS_VIEWS := $(foreach macro,$(KIT_MODELS_MACROS),$(KIT_MODELS_SRAM)/$(macro).v) \
                    $(KIT_MODELS_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                    $(KIT_MODELS_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
KIT_MODELS_CELLS := $(KIT_MODELS_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                    $(KIT_MODELS_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                    $(KIT_MODELS_LIBS)/sg13g2_io/verilog/sg13g2_io.v

KIT_MODELS_BIN := $(KIT_MODELS_DIR)/obj/Vsheetra_tb

# Build exactly as tb/bench.mk does, so that the SRAM models are the only difference
# FUNCTIONAL selects the functional view of every PDK model. Verilator ignores specify blocks
# in any case, so the timing view would add nothing here.
KIT_MODELS_FLAGS := --binary --timing --timescale 1ns/1ps -j $(KIT_MODELS_THREADS) --top-module sheetra_tb \
                    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
                    -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
                    -CFLAGS -O1 --Mdir $(KIT_MODELS_DIR)/obj

.PHONY: bench-kit-models kit-models-build $(addprefix kit-models-run-,$(KIT_MODELS_RUNS))

kit-models-build: $(KIT_MODELS_BIN)

$(KIT_MODELS_BIN): $(KIT_MODELS_RTL) $(KIT_MODELS_TB) $(KIT_MODELS_PADS) tb/kit_models.mk
	@test -f "$(KIT_MODELS_SRAM)/$(firstword $(KIT_MODELS_MACROS)).v" || { echo "bench-kit-models: no SRAM models in $(KIT_MODELS_SRAM)"; exit 1; }
	@mkdir -p $(KIT_MODELS_DIR)
	@echo "bench-kit-models: building $@ with $(words $(KIT_MODELS_VIEWS)) SRAM files from the PDK"
	verilator $(KIT_MODELS_FLAGS) $(KIT_MODELS_PADS) $(KIT_MODELS_VIEWS) $(KIT_MODELS_CELLS) $(KIT_MODELS_RTL) $(KIT_MODELS_TB) \
	    > $(KIT_MODELS_DIR)/build.log 2>&1 || { tail -n 30 $(KIT_MODELS_DIR)/build.log; exit 1; }

# Record each run as passed or failed and go on, so that one summary covers every run
# A run passes only when its last line is BENCH PASS and it printed no BENCH FAIL.
$(addprefix kit-models-run-,$(KIT_MODELS_RUNS)): kit-models-run-%: $(KIT_MODELS_BIN)
	@echo "bench-kit-models: run $* started"
	@log=$(KIT_MODELS_DIR)/$*.log; \
	./$(KIT_MODELS_BIN) +verilator+seed+1 +test=$* +period_ns=$(KIT_MODELS_PERIOD_NS) > $$log 2>&1; \
	code=$$?; \
	last=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^\s*$$' $$log | tail -n 1); \
	if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo passed > $(KIT_MODELS_DIR)/$*.result; \
	else \
	    echo FAILED > $(KIT_MODELS_DIR)/$*.result; \
	    grep -m 5 'BENCH FAIL' $$log || true; \
	fi; \
	echo "bench-kit-models: run $* $$(cat $(KIT_MODELS_DIR)/$*.result)"

# Compare each log with the run on the own models, where that log exists
# Lines starting with "- " carry the simulator's wall time and are left out.
bench-kit-models: $(addprefix kit-models-run-,$(KIT_MODELS_RUNS))
	@echo "bench-kit-models: summary, own-model logs from $(KIT_MODELS_REFERENCE)"
	@missed=0; \
	for run in $(KIT_MODELS_RUNS_ALL); do \
	    if echo " $(KIT_MODELS_HOOKED) " | grep -q " $$run "; then \
	        printf '%-12s %-8s %s\n' $$run "not run" "the PDK model has no stuck-bit hook"; missed=1; continue; \
	    fi; \
	    result=$$(cat $(KIT_MODELS_DIR)/$$run.result); \
	    [ "$$result" = passed ] || missed=1; \
	    own=$(KIT_MODELS_REFERENCE)/$$run.log; \
	    grep -v '^- ' $(KIT_MODELS_DIR)/$$run.log > $(KIT_MODELS_DIR)/$$run.kit.lines; \
	    if [ ! -f $$own ]; then \
	        compare="no own-model log"; \
	    else \
	        grep -v '^- ' $$own > $(KIT_MODELS_DIR)/$$run.own.lines; \
	        first=$$(diff $(KIT_MODELS_DIR)/$$run.own.lines $(KIT_MODELS_DIR)/$$run.kit.lines | grep -m 1 '^[<>]'); \
	        compare=$${first:+first difference: $$first}; \
	        compare=$${compare:-log as on the own models}; \
	    fi; \
	    printf '%-12s %-8s %s\n' $$run $$result "$$compare"; \
	done; \
	if [ $$missed -ne 0 ]; then echo "bench-kit-models: FAILED, not every run passed on the PDK models"; exit 1; fi; \
	echo "bench-kit-models: every run passed on the PDK models"
