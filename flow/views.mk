# Hand-off views

.PHONY: views

VIEW_SOURCE ?= $(FLOW_DIR)
VIEW_TAG ?= views
HANDOFF_DIR ?= build/handoff
VIEW_INPUTS := flow/views.tcl flow/settings.tcl flow/timing.tcl $(SDC_FILES)
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES := func shift capture

# Commit named in the view headers, with -dirty for uncommitted changes
VIEW_COMMIT = $(shell git rev-parse --short HEAD)$(shell git status --porcelain --untracked-files=no | grep -q . && echo -dirty)

# Short corner name and the flow's extraction for it
corner_of = $(firstword $(subst _, ,$(1)))
extraction_of = $(patsubst typ,nominal,$(call corner_of,$(1)))

VIEW_FILES := $(HANDOFF_DIR)/sheetra_chip.gds \
	$(HANDOFF_DIR)/sheetra_chip.v $(HANDOFF_DIR)/sheetra_chip_pg.v \
	$(HANDOFF_DIR)/sheetra_chip.lef \
	$(foreach mode,$(VIEW_MODES),$(HANDOFF_DIR)/sheetra_$(mode).sdc) \
	$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/sheetra_chip_$(corner).spef) \
	$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/sheetra_chip_$(corner).lib)

views: $(VIEW_FILES)
	@echo "Views: $(words $(VIEW_FILES)) files in $(HANDOFF_DIR)"

# The ECO stage writes its netlists and parasitics along with its database.
$(FLOW_DIR)/eco.v $(FLOW_DIR)/eco_pg.v $(FLOW_DIR)/eco_slow.spef $(FLOW_DIR)/eco_nominal.spef \
	$(FLOW_DIR)/eco_fast.spef: $(FLOW_DIR)/eco.odb

# View inputs
$(eval $(call hash_rule,$(VIEW_TAG)_gds,$(VIEW_SOURCE)/eco.gds))
$(eval $(call hash_rule,$(VIEW_TAG)_netlist,$(VIEW_SOURCE)/eco.v))
$(eval $(call hash_rule,$(VIEW_TAG)_netlist_pg,$(VIEW_SOURCE)/eco_pg.v))
$(eval $(call hash_rule,$(VIEW_TAG)_abstract,$(VIEW_SOURCE)/eco.odb flow/views.tcl flow/settings.tcl))
$(foreach mode,$(VIEW_MODES),$(eval $(call hash_rule,$(VIEW_TAG)_sdc_$(mode),$(VIEW_SOURCE)/eco.odb $(VIEW_INPUTS))))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call hash_rule,$(VIEW_TAG)_spef_$(corner),$(VIEW_SOURCE)/eco_$(call extraction_of,$(corner)).spef)))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call hash_rule,$(VIEW_TAG)_lib_$(corner),$(VIEW_SOURCE)/eco.odb \
	$(VIEW_SOURCE)/eco_$(call extraction_of,$(corner)).spef $(VIEW_INPUTS))))

# Layout with seal ring and fill
# GDS has no room for a comment, so the stream is copied unchanged.
$(HANDOFF_DIR)/sheetra_chip.gds: $(FLOW_DIR)/$(VIEW_TAG)_gds.hash
	@mkdir -p $(HANDOFF_DIR)
	cp $(VIEW_SOURCE)/eco.gds $@

# Netlists without and with supply pins
$(HANDOFF_DIR)/sheetra_chip.v: $(FLOW_DIR)/$(VIEW_TAG)_netlist.hash
	@mkdir -p $(HANDOFF_DIR)
	{ echo "// sheetra_chip netlist, copied by make views from eco.v at commit $(VIEW_COMMIT)"; \
		cat $(VIEW_SOURCE)/eco.v; } > $@

$(HANDOFF_DIR)/sheetra_chip_pg.v: $(FLOW_DIR)/$(VIEW_TAG)_netlist_pg.hash
	@mkdir -p $(HANDOFF_DIR)
	{ echo "// sheetra_chip netlist with supply pins, copied by make views from eco_pg.v at commit $(VIEW_COMMIT)"; \
		cat $(VIEW_SOURCE)/eco_pg.v; } > $@

# Parasitics of each corner
$(HANDOFF_DIR)/sheetra_chip_%.spef: $(FLOW_DIR)/$(VIEW_TAG)_spef_%.hash
	@mkdir -p $(HANDOFF_DIR)
	{ echo "// sheetra_chip parasitics, $*, copied by make views from eco_$(call extraction_of,$*).spef at commit $(VIEW_COMMIT)"; \
		cat $(VIEW_SOURCE)/eco_$(call extraction_of,$*).spef; } > $@

# Abstract
$(HANDOFF_DIR)/sheetra_chip.lef: $(FLOW_DIR)/$(VIEW_TAG)_abstract.hash
	VIEW=abstract VIEW_COMMIT=$(VIEW_COMMIT) HANDOFF_DIR=$(HANDOFF_DIR) FLOW_DIR=$(VIEW_SOURCE) \
		$(call RUN,$(VIEW_TAG)_abstract) $(OPENROAD) flow/views.tcl > $(LOG_DIR)/$(VIEW_TAG)_abstract.log 2>&1 || \
		{ tail -20 $(LOG_DIR)/$(VIEW_TAG)_abstract.log; exit 1; }
	@grep "^Views:" $(LOG_DIR)/$(VIEW_TAG)_abstract.log

# Constraints of each mode
$(HANDOFF_DIR)/sheetra_%.sdc: $(FLOW_DIR)/$(VIEW_TAG)_sdc_%.hash
	VIEW=sdc VIEW_MODE=$* VIEW_COMMIT=$(VIEW_COMMIT) HANDOFF_DIR=$(HANDOFF_DIR) FLOW_DIR=$(VIEW_SOURCE) \
		$(call RUN,$(VIEW_TAG)_sdc_$*) $(OPENROAD) flow/views.tcl > $(LOG_DIR)/$(VIEW_TAG)_sdc_$*.log 2>&1 || \
		{ tail -20 $(LOG_DIR)/$(VIEW_TAG)_sdc_$*.log; exit 1; }
	@grep "^Views:" $(LOG_DIR)/$(VIEW_TAG)_sdc_$*.log

# Timing models, one session a corner
$(HANDOFF_DIR)/sheetra_chip_%.lib: $(FLOW_DIR)/$(VIEW_TAG)_lib_%.hash
	VIEW=liberty VIEW_CORNER=$(call corner_of,$*) VIEW_COMMIT=$(VIEW_COMMIT) HANDOFF_DIR=$(HANDOFF_DIR) \
		FLOW_DIR=$(VIEW_SOURCE) $(call RUN,$(VIEW_TAG)_lib_$*) $(OPENROAD) flow/views.tcl > $(LOG_DIR)/$(VIEW_TAG)_lib_$*.log 2>&1 || \
		{ tail -20 $(LOG_DIR)/$(VIEW_TAG)_lib_$*.log; exit 1; }
	@grep "^Views:" $(LOG_DIR)/$(VIEW_TAG)_lib_$*.log
