# Package hand-off checks and pinout

# Keep the including Makefile's default goal
package_default_goal := $(.DEFAULT_GOAL)

PACKAGE_DIR ?= build/package
FINAL_DEF ?= $(FINAL_ODB:.odb=.def)
PINOUT_RUN ?= latest flow run, $(FINAL_STAGE) stage
package_make := $(MAKE) --no-print-directory -f scripts/checks.mk -f scripts/package.mk

# Run a package check on its bad input, which must give the check's own FAIL line
# $(1) check, $(2) make arguments, $(3) pattern of the FAIL line
define package_expect_fail
	@mkdir -p $(PACKAGE_DIR)
	@echo "== bad_$(1)"
	@if $(package_make) $(1) $(2) > $(PACKAGE_DIR)/bad_$(1).log 2>&1; then \
	    cat $(PACKAGE_DIR)/bad_$(1).log; echo "bad_$(1): FAIL the check passed its bad input"; exit 1; fi
	@cat $(PACKAGE_DIR)/bad_$(1).log
	@if grep -q '$(3)' $(PACKAGE_DIR)/bad_$(1).log; then \
	    echo "bad_$(1): PASS the check failed on its bad input"; \
	    else echo "bad_$(1): FAIL the check stopped without its own verdict"; exit 1; fi
endef

.PHONY: package-checks package-checks-bad routing_layers bad_routing_layers pinout check_pinout bad_check_pinout

package-checks: routing_layers check_pinout

package-checks-bad: bad_routing_layers bad_check_pinout

# Signal and clock wires above Metal5, outside the pad cells and bond pads
ROUTING_ODB ?= $(FINAL_ODB)

routing_layers:
	$(call checks_run,$(PACKAGE_DIR)/routing_layers/routing_layers.log,ODB=$(ROUTING_ODB) TOP_LAYER=Metal5 \
	    REPORT=$(PACKAGE_DIR)/routing_layers/above_top.txt $(checks_openroad) scripts/routing_layers.tcl,^routing_layers: PASS)

bad_routing_layers:
	@mkdir -p $(PACKAGE_DIR)/bad_routing_layers
	ODB=$(FINAL_ODB) BAD_ODB=$(PACKAGE_DIR)/bad_routing_layers/bad_routing_layers.odb \
	    $(checks_openroad) scripts/bad_routing_layers.tcl
	$(call package_expect_fail,routing_layers,ROUTING_ODB=$(PACKAGE_DIR)/bad_routing_layers/bad_routing_layers.odb \
	    PACKAGE_DIR=$(PACKAGE_DIR)/bad_routing_layers/run,^routing_layers: FAIL)

# Pinout table from the final GDS, with port names and directions from the DEF
pinout:
	$(call checks_run,$(PACKAGE_DIR)/pinout/pinout.log,$(KLAYOUT_PYTHON) scripts/pinout.py $(FINAL_GDS) \
	    $(FINAL_DEF) flow/settings.tcl doc/pinout.rst --run "$(PINOUT_RUN)",^pinout: PASS)

# Bond pads against the slot rule
# The die side is the floorplan's 2805 um outline. Seal ring room and bond pad come from the
# Sheetra-SBP pinout (Slot positions), the pad cell depth from the Sheetra-SBP
# specification (Floorplan), and pad width and I/O site from the kit's pad LEF.
PINOUT_GDS ?= $(FINAL_GDS)
PINOUT_DIE ?= 2805

check_pinout:
	$(call checks_run,$(PACKAGE_DIR)/check_pinout/check_pinout.log,$(KLAYOUT_PYTHON) scripts/check_pinout.py \
	    $(PINOUT_GDS) flow/settings.tcl --die $(PINOUT_DIE) --seal-room 70 --bond-pad 70 --pad-depth 180 \
	    --pad-width 80 --site 1 --report $(PACKAGE_DIR)/check_pinout/positions.txt,^check_pinout: PASS)

bad_check_pinout:
	$(KLAYOUT_PYTHON) scripts/make_bad_inputs.py check_pinout $(PACKAGE_DIR)/bad_check_pinout --source $(FINAL_GDS)
	$(call package_expect_fail,check_pinout,PINOUT_GDS=$(PACKAGE_DIR)/bad_check_pinout/bad_check_pinout.gds \
	    PACKAGE_DIR=$(PACKAGE_DIR)/bad_check_pinout/run,^check_pinout: FAIL)

.DEFAULT_GOAL := $(package_default_goal)
