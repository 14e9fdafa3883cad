# One-line RTL faults that the bench must catch
#
# Each fault in tb/faults.py is built into its own copy of the bench, and the
# run that it names must print BENCH FAIL. The same run must first pass on the
# design's RTL. A build that fails, a run that ends without BENCH FAIL (a pass,
# a crash or the time-out) or a source line that no longer reads as the fault
# expects fails the target.

FAULT_DIR     ?= build/bench_faults
FAULT_THREADS ?= 3
FAULT_SECONDS ?= 600
PERIOD_NS     ?= 8.333
FAULTS        := $(shell python3 tb/faults.py names)
FAULT_RUNS    := $(sort $(foreach fault,$(FAULTS),$(shell python3 tb/faults.py run $(fault))))

.PHONY: bench-faults fault-reference $(addprefix fault-,$(FAULTS))

bench-faults: $(addprefix fault-,$(FAULTS))

# The runs pass on the design's RTL
fault-reference:
	$(MAKE) -f tb/bench.mk THREADS=$(FAULT_THREADS) $(addprefix run-,$(FAULT_RUNS))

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
