# Project checks

# Keep the including Makefile's default goal
checks_default_goal := $(.DEFAULT_GOAL)

CHECKS_DIR ?= build/checks
CHECKS_THREADS ?= 3
# Judge the routed stage that sign-off names, with its nominal parasitics for
# the typical-corner power and IR checks
FINAL_STAGE ?= eco
FINAL_ODB ?= build/flow/$(FINAL_STAGE).odb
FINAL_GDS ?= build/flow/$(FINAL_STAGE).gds
FINAL_SPEF ?= build/flow/$(FINAL_STAGE)_nominal.spef
SCAN_CHAINS ?= build/flow/scan_chains.txt
CHECKS_SDC ?= constraints/sheetra_func.sdc
BENCH_FILES ?= $(CHECKS_TB_DIR)/sheetra_tb.sv
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

checks_kit := $(PDK_ROOT)/ihp-sg13g2/libs.ref
checks_sram_models := \
    $(checks_kit)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(checks_kit)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(checks_kit)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
    $(checks_kit)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
checks_kit_models := \
    $(checks_kit)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(checks_kit)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(checks_kit)/sg13g2_io/verilog/sg13g2_io.v
checks_cells := $(CHECKS_DIR)/sim/sg13g2_cells.v scripts/sim_clock_gates.sv
checks_netlist := $(CHECKS_DIR)/netlist/sheetra_chip.v
checks_verilator := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    +define+FUNCTIONAL --build-jobs $(CHECKS_THREADS)
checks_openroad := openroad -no_init -no_splash -threads $(CHECKS_THREADS) -exit
CHECKS_DESIGN_JSON ?= design.json
CHECKS_TB_DIR ?= tb
checks_rtl = $(shell python3 -c "import json; print(' '.join(json.load(open('$(CHECKS_DESIGN_JSON)'))['files']))")

# Run a command into a log, show the log, and pass only on its PASS line
# $(1) log, $(2) command, $(3) pattern of the PASS line
define checks_run
	@mkdir -p $(dir $(1))
	@echo "== $(notdir $(basename $(1)))"
	@$(2) > $(1) 2>&1; status=$$?; cat $(1); \
	    if [ $$status -ne 0 ] || ! grep -q '$(3)' $(1); then echo "-- FAIL, see $(1)"; exit 1; fi
endef

# Run a check on its bad input, which must give the check's own FAIL line
# $(1) check, $(2) make arguments, $(3) pattern of the FAIL line, $(4) case name if not bad_$(1)
define checks_expect_fail
	@mkdir -p $(CHECKS_DIR)
	@echo "== $(or $(4),bad_$(1))"
	@if $(MAKE) --no-print-directory -f scripts/checks.mk $(1) $(2) > $(CHECKS_DIR)/$(or $(4),bad_$(1)).log 2>&1; then \
	    cat $(CHECKS_DIR)/$(or $(4),bad_$(1)).log; echo "$(or $(4),bad_$(1)): FAIL the check passed its bad input"; exit 1; fi
	@cat $(CHECKS_DIR)/$(or $(4),bad_$(1)).log
	@if grep -q '$(3)' $(CHECKS_DIR)/$(or $(4),bad_$(1)).log; then \
	    echo "$(or $(4),bad_$(1)): PASS the check failed on its bad input"; \
	    else echo "$(or $(4),bad_$(1)): FAIL the check stopped without its own verdict"; exit 1; fi
endef

.PHONY: own-checks own-checks-bad scan_shift reset_xstate reset_xstate_rtl reset_xstate_netlist \
    sram_enables power_ratios power_report gated_flops ir_drop tm2_spacing \
    bad_scan_shift bad_reset_xstate bad_sram_enables bad_sram_enables_bist bad_power_ratios bad_gated_flops \
    bad_ir_drop bad_tm2_spacing current_density bad_current_density bad_current_density_limit \
    mbist_netlist mbist_fault_netlist bad_mbist_netlist bad_mbist_fault_netlist \
    test_mode_change test_mode_change_netlist bad_test_mode_change

own-checks: scan_shift reset_xstate sram_enables power_ratios gated_flops ir_drop current_density tm2_spacing \
    mbist_netlist mbist_fault_netlist test_mode_change test_mode_change_netlist supply_droop

own-checks-bad: bad_scan_shift bad_reset_xstate bad_sram_enables bad_sram_enables_bist bad_power_ratios \
    bad_gated_flops bad_ir_drop bad_current_density bad_current_density_limit bad_tm2_spacing bad_mbist_netlist \
    bad_mbist_fault_netlist bad_test_mode_change bad_supply_droop

# Netlist simulation views
$(CHECKS_DIR)/sim/sg13g2_cells.v:
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $(checks_kit)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
	    read_liberty -ignore_miss_func $(checks_kit)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib; \
	    write_verilog -noattr $@"

$(checks_netlist): $(FINAL_ODB) scripts/write_sim_netlist.tcl
	ODB=$(FINAL_ODB) NETLIST=$@ $(checks_openroad) scripts/write_sim_netlist.tcl

# Scan shift through every chain
SCAN_NETLIST ?= $(checks_netlist)
SCAN_DIR ?= $(CHECKS_DIR)/scan_shift

$(SCAN_DIR)/sim: $(checks_cells) $(SCAN_NETLIST) scripts/scan_shift_tb.sv
	@mkdir -p $(@D)
	$(checks_verilator) --top-module scan_shift_tb -Mdir $(@D)/obj -o ../sim \
	    $(checks_cells) $(checks_sram_models) $(SCAN_NETLIST) scripts/scan_shift_tb.sv > $(@D)/build.log 2>&1 \
	    || { tail -20 $(@D)/build.log; exit 1; }

scan_shift: $(SCAN_DIR)/sim
	@python3 scripts/scan_chain_lengths.py $(SCAN_CHAINS) > $(SCAN_DIR)/lengths.txt
	$(call checks_run,$(SCAN_DIR)/scan_shift.log,$(SCAN_DIR)/sim $$(cat $(SCAN_DIR)/lengths.txt),^scan_shift: PASS)

bad_scan_shift:
	python3 scripts/make_bad_inputs.py scan_shift tests/cases/bad_scan_shift
	$(call checks_expect_fail,scan_shift,SCAN_NETLIST=tests/cases/bad_scan_shift/sheetra_chip.v \
	    SCAN_CHAINS=tests/cases/bad_scan_shift/scan_chains.txt SCAN_DIR=$(CHECKS_DIR)/bad_scan_shift/run,^scan_shift: FAIL)

# Control outputs known after reset, on the RTL and the final netlist
RESET_DIR ?= $(CHECKS_DIR)/reset_xstate
checks_icarus = iverilog -g2012 -DFUNCTIONAL -s reset_xstate_tb -o $(1)/sim $(checks_kit_models) \
    $(checks_sram_models) $(2) scripts/reset_xstate_tb.sv > $(1)/build.log 2>&1 || { grep -v sorry $(1)/build.log; exit 1; }

reset_xstate: reset_xstate_rtl reset_xstate_netlist

reset_xstate_rtl:
	@mkdir -p $(RESET_DIR)/rtl
	$(call checks_icarus,$(RESET_DIR)/rtl,$(checks_rtl))
	$(call checks_run,$(RESET_DIR)/rtl/reset_xstate.log,vvp -n $(RESET_DIR)/rtl/sim,^reset_xstate: PASS)

# The final netlist is judged once the flow has written its database
reset_xstate_netlist:
	@if [ -f $(FINAL_ODB) ]; then $(MAKE) --no-print-directory -f scripts/checks.mk $(RESET_DIR)/netlist/reset_xstate.log; \
	    else echo "reset_xstate: no $(FINAL_ODB) yet, so only the RTL was simulated"; fi

$(RESET_DIR)/netlist/reset_xstate.log: $(checks_netlist) scripts/reset_xstate_tb.sv
	@mkdir -p $(@D)
	$(call checks_icarus,$(@D),$(checks_netlist))
	$(call checks_run,$@,vvp -n $(@D)/sim,^reset_xstate: PASS)

bad_reset_xstate:
	python3 scripts/make_bad_inputs.py reset_xstate tests/cases/bad_reset_xstate
	$(call checks_expect_fail,reset_xstate_rtl,checks_rtl=tests/cases/bad_reset_xstate/sheetra_chip.v \
	    RESET_DIR=$(CHECKS_DIR)/bad_reset_xstate/run,^reset_xstate: FAIL)

# Workload on the final netlist, with the SRAM monitor and window dumps
WORKLOAD_NETLIST ?= $(checks_netlist)
WORKLOAD_DIR ?= $(CHECKS_DIR)/workload
WINDOW_MAX_NS ?= 200000
# A patched copy of the design passes its own case folder here (+cases=)
CHECKS_BENCH_ARGS ?=
workload_run = $(WORKLOAD_DIR)/sim +test=workload +period_ns=8.333 $(CHECKS_BENCH_ARGS)

$(WORKLOAD_DIR)/sim: $(checks_cells) $(WORKLOAD_NETLIST) $(BENCH_FILES) scripts/sram_enable_monitor.sv \
    scripts/workload_trace.sv
	@mkdir -p $(@D)
	$(checks_verilator) --x-initial-edge --trace --trace-underscore --top-module sheetra_tb -Mdir $(@D)/obj -o ../sim $(checks_cells) \
	    $(checks_sram_models) $(WORKLOAD_NETLIST) $(BENCH_FILES) scripts/sram_enable_monitor.sv \
	    scripts/workload_trace.sv > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

$(WORKLOAD_DIR)/workload.log: $(WORKLOAD_DIR)/sim
	$(call checks_run,$@,$(workload_run),^BENCH PASS)

# Dump into a partial file and keep it only once the window has ended, since a
# run that stops early leaves a short dump that make would otherwise take as done.
# The testbench's real variables are dropped from the dump. OpenSTA's read_vcd
# skips a real's value and reads its identifier code as the next token, so a
# real whose code begins with '#' stops it (stoll). The netlist has no real.
$(WORKLOAD_DIR)/%.vcd: $(WORKLOAD_DIR)/workload.log
	@python3 scripts/workload_windows.py $< $* $(WINDOW_MAX_NS) > $(WORKLOAD_DIR)/$*.window
	@rm -f $@.part
	$(call checks_run,$(WORKLOAD_DIR)/$*.dump.log,$(workload_run) $$(cat $(WORKLOAD_DIR)/$*.window) \
	    +dump_file=$@.part,^workload_trace: window ends)
	@awk '/^ *\$$var real /{next} /^r/{next} {print}' $@.part > $@.real && rm $@.part && mv $@.real $@

sram_enables: $(WORKLOAD_DIR)/workload.log
	$(call checks_run,$(WORKLOAD_DIR)/sram_enables.log,python3 scripts/sram_enables.py $<,^sram_enables: PASS)

bad_sram_enables:
	python3 scripts/make_bad_inputs.py sram_enables tests/cases/bad_sram_enables
	$(call checks_expect_fail,sram_enables,WORKLOAD_NETLIST=tests/cases/bad_sram_enables/sheetra_chip.sv \
	    BENCH_FILES=tests/cases/bad_sram_enables/sheetra_tb.sv WORKLOAD_DIR=$(CHECKS_DIR)/bad_sram_enables/run,^sram_enables: FAIL)

# A port enabled through BIST_EN and BIST_MEN alone must fail on both counts
bad_sram_enables_bist:
	python3 scripts/make_bad_inputs.py sram_enables tests/cases/bad_sram_enables
	$(call checks_expect_fail,sram_enables,WORKLOAD_NETLIST=tests/cases/bad_sram_enables/sheetra_chip_bist.sv \
	    BENCH_FILES=tests/cases/bad_sram_enables/sheetra_tb.sv \
	    WORKLOAD_DIR=$(CHECKS_DIR)/bad_sram_enables_bist/run,^sram_enables: FAIL.*BIST_EN,bad_sram_enables_bist)

# Memory test on the final netlist
# The PDK models have no stuck-bit hook, so the fault run takes the own SRAM models
# and the fault package, which must come ahead of the models that read it.
MBIST_NETLIST ?= $(checks_netlist)
MBIST_DIR ?= $(CHECKS_DIR)/mbist_netlist
MBIST_FAULT_DIR ?= $(CHECKS_DIR)/mbist_fault_netlist
checks_own_sram_models := $(shell python3 -c "import json; \
    print(' '.join('tb/models/' + m + '.sv' for m in json.load(open('design.json'))['macros']))") \
    tb/models/sram_model_array.sv
MBIST_FAULT_MODELS ?= tb/memory_faults_pkg.sv $(checks_own_sram_models)

# Build the testbench on a netlist with the given SRAM models
# Edges on initial values are needed because spi_cs_n holds the frame guard's SET_B low
# from time zero. Without that edge the Liberty model keeps the guard clear and drops the
# first SPI frame after reset, which the silicon's level-sensitive set does not.
# $(1) folder, $(2) SRAM model files
define checks_bench_netlist
	@mkdir -p $(1)
	$(checks_verilator) --x-initial-edge --top-module sheetra_tb -Mdir $(1)/obj -o ../sim $(2) $(checks_cells) $(MBIST_NETLIST) \
	    $(BENCH_FILES) scripts/sram_enable_monitor.sv > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

# Run one bench test into its log and leave the verdict to the report
# $(1) folder, $(2) test
define checks_bench_test
	@echo "== $(2) on $(MBIST_NETLIST)"
	@$(1)/sim +test=$(2) +period_ns=8.333 $(CHECKS_BENCH_ARGS) > $(1)/bench.log 2>&1 \
	    || echo "$(2): the simulation exited with status $$?"
endef

$(MBIST_DIR)/sim: $(checks_cells) $(MBIST_NETLIST) $(BENCH_FILES) scripts/sram_enable_monitor.sv
	$(call checks_bench_netlist,$(@D),$(checks_sram_models))

$(MBIST_FAULT_DIR)/sim: $(checks_cells) $(MBIST_NETLIST) $(BENCH_FILES) scripts/sram_enable_monitor.sv \
    $(MBIST_FAULT_MODELS)
	$(call checks_bench_netlist,$(@D),$(MBIST_FAULT_MODELS))

mbist_netlist: $(MBIST_DIR)/sim
	$(call checks_bench_test,$(MBIST_DIR),mbist)
	$(call checks_run,$(MBIST_DIR)/mbist_netlist.log,python3 scripts/mbist_netlist.py mbist_netlist \
	    $(MBIST_DIR)/bench.log,^mbist_netlist: PASS)

mbist_fault_netlist: $(MBIST_FAULT_DIR)/sim
	$(call checks_bench_test,$(MBIST_FAULT_DIR),mbist_fault)
	$(call checks_run,$(MBIST_FAULT_DIR)/mbist_fault_netlist.log,python3 scripts/mbist_netlist.py \
	    mbist_fault_netlist $(MBIST_FAULT_DIR)/bench.log,^mbist_fault_netlist: PASS)

# A read bit of bank 2 cut from its R1 flop must fail the test
bad_mbist_netlist: $(checks_netlist)
	python3 scripts/mbist_bad_netlist.py $(checks_netlist) tests/cases/bad_mbist_netlist
	$(call checks_expect_fail,mbist_netlist,MBIST_NETLIST=tests/cases/bad_mbist_netlist/sheetra_chip.v \
	    MBIST_DIR=$(CHECKS_DIR)/bad_mbist_netlist/run,^mbist_netlist: FAIL)

# The PDK models ignore the stuck bit, so no fault is found and the run must fail
bad_mbist_fault_netlist:
	$(call checks_expect_fail,mbist_fault_netlist,MBIST_FAULT_MODELS="tb/memory_faults_pkg.sv $(checks_sram_models)" \
	    MBIST_FAULT_DIR=$(CHECKS_DIR)/bad_mbist_fault_netlist/run,^mbist_fault_netlist: FAIL)

# Test-mode entry and exit by the reset rule, on the RTL or on the final netlist
# A run with +exit=running leaves test mode with rst_n high and the clocks running.
TEST_MODE_DIR ?= $(CHECKS_DIR)/test_mode_change
TEST_MODE_DESIGN ?= $(checks_rtl)
TEST_MODE_EXIT ?= rule
TEST_MODE_SHIFT ?= 200

test_mode_change:
	@mkdir -p $(TEST_MODE_DIR)
	iverilog -g2012 -DFUNCTIONAL -s test_mode_tb -o $(TEST_MODE_DIR)/sim $(checks_kit_models) $(checks_sram_models) \
	    $(TEST_MODE_DESIGN) $(CHECKS_TB_DIR)/test_mode_tb.sv > $(TEST_MODE_DIR)/build.log 2>&1 \
	    || { grep -v sorry $(TEST_MODE_DIR)/build.log; exit 1; }
	$(call checks_run,$(TEST_MODE_DIR)/test_mode_change.log,vvp -n $(TEST_MODE_DIR)/sim \
	    +exit=$(TEST_MODE_EXIT) +shift_cycles=$(TEST_MODE_SHIFT),^test_mode_change: PASS)

# Shift long enough to load every chain, so that the synchronizers hold scan data
test_mode_change_netlist: $(checks_netlist)
	@$(MAKE) --no-print-directory -f scripts/checks.mk test_mode_change TEST_MODE_DESIGN=$(checks_netlist) \
	    TEST_MODE_DIR=$(CHECKS_DIR)/test_mode_change_netlist TEST_MODE_SHIFT=1800

bad_test_mode_change:
	$(call checks_expect_fail,test_mode_change,TEST_MODE_EXIT=running \
	    TEST_MODE_DIR=$(CHECKS_DIR)/bad_test_mode_change/run,^test_mode_change: FAIL)

# Idle and capture-only power against the cancellation pass
# Bring each window dump up to date with the final netlist
# $(1) dump folder, $(2) windows
define checks_need_vcd
	@for window in $(2); do \
	    $(MAKE) --no-print-directory -f scripts/checks.mk $(1)/$$window.vcd || exit 1; done
endef

POWER_ODB ?= $(FINAL_ODB)
POWER_SPEF ?= $(FINAL_SPEF)
POWER_SDC ?= $(CHECKS_SDC)
POWER_VCD_DIR ?= $(WORKLOAD_DIR)
POWER_SCOPE ?= sheetra_tb/dut

power_ratios:
	$(call checks_need_vcd,$(POWER_VCD_DIR),idle capture cancel)
	$(call checks_run,$(CHECKS_DIR)/power_ratios/power_ratios.log,ODB=$(POWER_ODB) SPEF=$(POWER_SPEF) \
	    SDC="$(POWER_SDC)" VCD_DIR=$(POWER_VCD_DIR) SCOPE=$(POWER_SCOPE) IDLE_MAX_PCT=12 CAPTURE_MAX_PCT=20 \
	    MIN_ANNOTATED_PCT=95 $(checks_openroad) scripts/power_ratios.tcl,^power_ratios: PASS)

# Idle activity taken from the cancellation window stands for a design that never rests
bad_power_ratios:
	$(call checks_need_vcd,$(WORKLOAD_DIR),capture cancel)
	@mkdir -p tests/cases/bad_power_ratios
	ln -sf $(abspath $(WORKLOAD_DIR)/cancel.vcd) tests/cases/bad_power_ratios/idle.vcd
	ln -sf $(abspath $(WORKLOAD_DIR)/capture.vcd) tests/cases/bad_power_ratios/capture.vcd
	ln -sf $(abspath $(WORKLOAD_DIR)/cancel.vcd) tests/cases/bad_power_ratios/cancel.vcd
	echo "# Generated by scripts/checks.mk bad_power_ratios: idle.vcd links to the cancellation window. Do not edit." \
	    > tests/cases/bad_power_ratios/README
	$(call checks_expect_fail,power_ratios,POWER_VCD_DIR=tests/cases/bad_power_ratios \
	    WORKLOAD_DIR=$(WORKLOAD_DIR) CHECKS_DIR=$(CHECKS_DIR)/bad_power_ratios/run,^power_ratios: FAIL)

# Power report of every window, split by group, at the typical and slow corners
POWER_SLOW_SPEF ?= $(patsubst %_nominal.spef,%_slow.spef,$(POWER_SPEF))
POWER_RUN ?= $(FINAL_STAGE) database $(POWER_ODB)

# Take the gated share from a fresh gated_flops run, which writes its figure even
# when it misses its target
power_report:
	$(call checks_need_vcd,$(POWER_VCD_DIR),cancel cancel_b idle capture)
	@$(MAKE) --no-print-directory -f scripts/checks.mk gated_flops || true
	$(call checks_run,$(CHECKS_DIR)/power_report/power_report.log,ODB=$(POWER_ODB) SPEF=$(POWER_SPEF) \
	    SLOW_SPEF=$(POWER_SLOW_SPEF) SDC="$(POWER_SDC)" VCD_DIR=$(POWER_VCD_DIR) SCOPE=$(POWER_SCOPE) \
	    MIN_ANNOTATED_PCT=95 GATED_LOG=$(CHECKS_DIR)/gated_flops/gated_flops.log RUN="$(POWER_RUN)" \
	    REPORT=$(CHECKS_DIR)/power_report/power_report.txt $(checks_openroad) scripts/power_report.tcl,^power_report: written)

# Share of flops behind a clock gate
GATED_ODB ?= $(FINAL_ODB)
GATED_NETLIST ?=

gated_flops:
	$(call checks_run,$(CHECKS_DIR)/gated_flops/gated_flops.log,ODB=$(GATED_ODB) NETLIST=$(GATED_NETLIST) \
	    MIN_PCT=92 REPORT=$(CHECKS_DIR)/gated_flops/ungated.txt $(checks_openroad) scripts/gated_flops.tcl,^gated_flops: PASS)

bad_gated_flops:
	python3 scripts/make_bad_inputs.py gated_flops tests/cases/bad_gated_flops
	$(call checks_expect_fail,gated_flops,GATED_NETLIST=tests/cases/bad_gated_flops/sheetra_chip.v \
	    CHECKS_DIR=$(CHECKS_DIR)/bad_gated_flops/run,^gated_flops: FAIL)

# Static IR drop at 1.25 times the power of each half of the cancellation pass
IR_ODB ?= $(FINAL_ODB)
IR_SPEF ?= $(FINAL_SPEF)
IR_SDC ?= $(CHECKS_SDC)
IR_VCD_DIR ?= $(WORKLOAD_DIR)
IR_SCOPE ?= sheetra_tb/dut
IR_SOURCES ?=
checks_ir = ODB=$(IR_ODB) SPEF=$(IR_SPEF) SDC="$(IR_SDC)" VCD=$(IR_VCD_DIR)/$(1).vcd SCOPE=$(IR_SCOPE) \
    WINDOW=$(1) SCALE=1.25 MAX_PCT=2.0 MIN_ANNOTATED_PCT=95 OUT_DIR=$(CHECKS_DIR)/ir_drop/$(1) \
    $(if $(IR_SOURCES),SOURCES_VDD=$(IR_SOURCES)/VDD.sources SOURCES_VSS=$(IR_SOURCES)/VSS.sources) \
    $(checks_openroad) scripts/ir_drop.tcl

# Run a window into its log and mark it failed, so that the other window still runs
# $(1) window
define checks_ir_window
	@mkdir -p $(CHECKS_DIR)/ir_drop
	@echo "== ir_drop $(1)"
	@rm -f $(CHECKS_DIR)/ir_drop/$(1).failed
	@$(call checks_ir,$(1)) > $(CHECKS_DIR)/ir_drop/$(1).log 2>&1; status=$$?; cat $(CHECKS_DIR)/ir_drop/$(1).log; \
	    if [ $$status -ne 0 ] || ! grep -q '^ir_drop: PASS $(1)$$' $(CHECKS_DIR)/ir_drop/$(1).log; then \
	    echo "-- FAIL, see $(CHECKS_DIR)/ir_drop/$(1).log"; touch $(CHECKS_DIR)/ir_drop/$(1).failed; fi
endef

ir_drop:
	$(call checks_need_vcd,$(IR_VCD_DIR),cancel cancel_b)
	$(call checks_ir_window,cancel)
	$(call checks_ir_window,cancel_b)
	@failed=""; for window in cancel cancel_b; do \
	    if [ -e $(CHECKS_DIR)/ir_drop/$$window.failed ] || [ ! -s $(CHECKS_DIR)/ir_drop/$$window.log ]; then \
	    failed="$$failed $$window"; fi; done; \
	    if [ -n "$$failed" ]; then echo "ir_drop: FAIL in$$failed"; exit 1; fi; \
	    echo "ir_drop: PASS in cancel and cancel_b"

# The workload at a hundred times its rate stands for a load the grid cannot carry
bad_ir_drop:
	$(call checks_need_vcd,$(IR_VCD_DIR),cancel cancel_b)
	python3 scripts/make_bad_inputs.py ir_drop tests/cases/bad_ir_drop --source $(IR_VCD_DIR)
	$(call checks_expect_fail,ir_drop,IR_VCD_DIR=tests/cases/bad_ir_drop CHECKS_DIR=$(CHECKS_DIR)/bad_ir_drop/run,^ir_drop: FAIL)

# DC current density of the grid at 1.25 times the power of each half of the
# cancellation pass, from the currents and resistors of the ir_drop solve
CD_LEF ?= $(checks_kit)/sg13g2_stdcell/lef/sg13g2_tech.lef
CD_DIR ?= $(CHECKS_DIR)/current_density
checks_cd_inputs := $(foreach window,cancel cancel_b,$(foreach net,VDD VSS, \
    $(CHECKS_DIR)/ir_drop/$(window)/$(net).em.csv $(CHECKS_DIR)/ir_drop/$(window)/$(net).spice))

# Solve again when an input is newer than the solve's files. The IR verdict
# stays with ir_drop, and a solve that stops early leaves no files, which
# current_density then reports.
$(checks_cd_inputs) &: $(wildcard $(IR_ODB) $(IR_SPEF) $(IR_VCD_DIR)/cancel.vcd $(IR_VCD_DIR)/cancel_b.vcd) \
    scripts/ir_drop.tcl
	@rm -f $(checks_cd_inputs)
	-@$(MAKE) --no-print-directory -f scripts/checks.mk ir_drop

current_density: $(checks_cd_inputs)
	$(call checks_run,$(CD_DIR)/current_density.log,ODB=$(IR_ODB) TECH_LEF=$(CD_LEF) IR_DIR=$(CHECKS_DIR)/ir_drop \
	    WINDOWS="cancel cancel_b" SCALE=1.25 $(checks_openroad) scripts/current_density.tcl,^current_density: PASS)

# Limits at a twentieth of the kit's stand for a grid drawn far too narrow
bad_current_density: $(checks_cd_inputs)
	python3 scripts/make_bad_inputs.py current_density tests/cases/bad_current_density --source $(CD_LEF)
	$(call checks_expect_fail,current_density,CD_LEF=tests/cases/bad_current_density/limits.lef \
	    CD_DIR=$(CHECKS_DIR)/bad_current_density/run,^current_density: FAIL.*over the limit)

# A grid via layer without a limit must fail rather than go unjudged
bad_current_density_limit: $(checks_cd_inputs)
	python3 scripts/make_bad_inputs.py current_density tests/cases/bad_current_density --source $(CD_LEF)
	$(call checks_expect_fail,current_density,CD_LEF=tests/cases/bad_current_density/no_topvia2.lef \
	    CD_DIR=$(CHECKS_DIR)/bad_current_density_limit/run,^current_density: FAIL TopVia2 .*no DCCURRENTDENSITY,bad_current_density_limit)

# TopMetal2 spacing beside wide lines
TM2_GDS ?= $(FINAL_GDS)

tm2_spacing:
	$(call checks_run,$(CHECKS_DIR)/tm2_spacing/tm2_spacing.log,$(KLAYOUT_PYTHON) scripts/tm2_spacing.py $(TM2_GDS) \
	    --report $(CHECKS_DIR)/tm2_spacing/violations.txt,^tm2_spacing: PASS)

bad_tm2_spacing:
	$(KLAYOUT_PYTHON) scripts/make_bad_inputs.py tm2_spacing tests/cases/bad_tm2_spacing
	$(call checks_expect_fail,tm2_spacing,TM2_GDS=tests/cases/bad_tm2_spacing/bad_tm2_spacing.gds \
	    CHECKS_DIR=$(CHECKS_DIR)/bad_tm2_spacing/run,^tm2_spacing: FAIL)

# Stricter antenna view of the final stream
# The kit's antenna deck counts a driver that only a higher metal joins, so a
# run-time copy exempts only nets with a real diode. The copy is written under
# build/ from the kit's deck each time and is no part of make signoff.
# Paths are absolute, because KLayout places a relative report path under the
# input's folder, and it still ends with status 0 when it cannot save the report.
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DIR := $(CHECKS_DIR)/antenna_strict

.PHONY: antenna-strict

antenna-strict: $(FINAL_GDS)
	@mkdir -p $(ANTENNA_DIR) $(LOG_DIR)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
		-e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_DIR)/strict.drc
	@rm -f $(ANTENNA_DIR)/antenna.lyrdb
	$(call RUN,antenna_strict) klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $(FINAL_GDS)) \
		-rd topcell=sheetra_chip -rd report=$(abspath $(ANTENNA_DIR)/antenna.lyrdb) > $(ANTENNA_DIR)/run.log 2>&1 || \
		{ tail -20 $(ANTENNA_DIR)/run.log; exit 1; }
	@test -s $(ANTENNA_DIR)/antenna.lyrdb || { tail -5 $(ANTENNA_DIR)/run.log; echo "antenna-strict: FAIL no report written"; exit 1; }
	@markers=$$(grep -c "<item>" $(ANTENNA_DIR)/antenna.lyrdb); echo "antenna-strict: $$markers markers in $(ANTENNA_DIR)/antenna.lyrdb"

.DEFAULT_GOAL := $(checks_default_goal)
