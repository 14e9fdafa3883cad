# Bench runs on one-line RTL faults

FAULT_DIR     ?= build/bench_faults
FAULT_THREADS ?= 3
FAULT_SECONDS ?= 600
PERIOD_NS     ?= 8.333
FAULTS        := $(shell python3 tb/faults.py names)
FAULT_RUNS    := $(sort $(foreach fault,$(FAULTS),$(shell python3 tb/faults.py run $(fault))))

.PHONY: bench-faults fault-reference $(addprefix fault-,$(FAULTS))

bench-faults: $(addprefix fault-,$(FAULTS))

# Pass the same runs on the design's RTL
fault-reference:
	$(MAKE) -f tb/bench.mk THREADS=$(FAULT_THREADS) $(addprefix run-,$(FAULT_RUNS))

# Build each fault into its own bench and run the run that it names
# Only BENCH FAIL in the log counts as caught, because a pass, a crash and the time-out all end
# without it.
$(addprefix fault-,$(FAULTS)): fault-%: fault-reference
	@mkdir -p $(FAULT_DIR)/$*
	python3 tb/faults.py write $* $(FAULT_DIR)/$* > $(FAULT_DIR)/$*/files.txt
	$(MAKE) -f tb/bench.mk BENCH_DIR=$(FAULT_DIR)/$* THREADS=$(FAULT_THREADS) \
	    RTL="$$(cat $(FAULT_DIR)/$*/files.txt)" build
	@run=$$(python3 tb/faults.py run $*); \
	timeout $(FAULT_SECONDS) ./$(FAULT_DIR)/$*/obj/Vsheetra_tb +verilator+seed+1 +test=$$run \
	    +period_ns=$(PERIOD_NS) > $(FAULT_DIR)/$*/$$run.log 2>&1; \
	code=$$?; \
	if grep -q 'BENCH FAIL' $(FAULT_DIR)/$*/$$run.log; then \
	    grep -m 3 'BENCH FAIL' $(FAULT_DIR)/$*/$$run.log; \
	    echo "fault $*: caught by run $$run"; \
	else \
	    tail -n 5 $(FAULT_DIR)/$*/$$run.log; \
	    echo "fault $*: run $$run ended with code $$code and no BENCH FAIL, so the fault is NOT caught"; exit 1; \
	fi
