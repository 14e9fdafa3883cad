# Sheetra-SBP testbench runs

BENCH_DIR ?= build/bench
PERIOD_NS ?= 8.333
THREADS   ?= 3
RUNS      := workload jobs cancel edges spi resets watchdog refusals results mbist jobfull mbist_fault

KIT        := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(KIT)/sg13g2_io/verilog/sg13g2_io.v
TB_MODELS  := $(wildcard tb/models/*.v tb/models/*.sv)

RTL   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
PACKAGES := $(filter %_pkg.sv,$(BENCH))
BIN   := $(BENCH_DIR)/obj/Vsheetra_tb

VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -j $(THREADS) --top-module sheetra_tb \
                   -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
                   -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
                   -CFLAGS -O1 --Mdir $(BENCH_DIR)/obj

.PHONY: bench build $(addprefix run-,$(RUNS))

bench: $(addprefix run-,$(RUNS))

build: $(BIN)

# Verilator keeps the first of two modules with one name, so the own pad models go ahead of the kit's.
# The SRAM models read the fault package, which therefore comes first.
$(BIN): $(RTL) $(BENCH) $(TB_MODELS) tb/bench.mk
	@test -d "$(KIT)" || { echo "bench: PDK_ROOT does not hold ihp-sg13g2"; exit 1; }
	@mkdir -p $(BENCH_DIR)
	@echo "bench: building $(BIN)"
	verilator $(VERILATOR_FLAGS) $(PACKAGES) $(TB_MODELS) $(KIT_MODELS) $(RTL) $(filter-out $(PACKAGES),$(BENCH)) > $(BENCH_DIR)/build.log 2>&1 \
	    || { tail -n 30 $(BENCH_DIR)/build.log; exit 1; }

# Pass a run only when its last line is BENCH PASS and it printed no BENCH FAIL
$(addprefix run-,$(RUNS)): run-%: $(BIN)
	@echo "bench: run $* started"
	@start=$$(date +%s.%N); \
	./$(BIN) +verilator+seed+1 +test=$* +period_ns=$(PERIOD_NS) > $(BENCH_DIR)/$*.log 2>&1; \
	code=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	last=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^\s*$$' $(BENCH_DIR)/$*.log | tail -n 1); \
	grep '^FIGURE ' $(BENCH_DIR)/$*.log || true; \
	if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$*.log; then \
	    echo "bench: run $* passed in $$seconds s"; \
	else \
	    grep -m 5 'BENCH FAIL' $(BENCH_DIR)/$*.log; \
	    echo "bench: run $* FAILED after $$seconds s, see $(BENCH_DIR)/$*.log"; exit 1; \
	fi
