# Hand-off views

.PHONY: views

HANDOFF_DIR := build/handoff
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
$(eval $(call hash_rule,views_gds,$(FLOW_DIR)/eco.gds))
$(eval $(call hash_rule,views_netlist,$(FLOW_DIR)/eco.v))
$(eval $(call hash_rule,views_netlist_pg,$(FLOW_DIR)/eco_pg.v))
$(eval $(call hash_rule,views_abstract,$(FLOW_DIR)/eco.odb flow/views.tcl flow/settings.tcl))
$(foreach mode,$(VIEW_MODES),$(eval $(call hash_rule,views_sdc_$(mode),$(FLOW_DIR)/eco.odb $(VIEW_INPUTS))))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call hash_rule,views_spef_$(corner),$(FLOW_DIR)/eco_$(call extraction_of,$(corner)).spef)))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call hash_rule,views_lib_$(corner),$(FLOW_DIR)/eco.odb \
	$(FLOW_DIR)/eco_$(call extraction_of,$(corner)).spef $(VIEW_INPUTS))))

# Layout with seal ring and fill
# GDS has no room for a comment, so the stream is copied unchanged.
$(HANDOFF_DIR)/sheetra_chip.gds: $(FLOW_DIR)/views_gds.hash
	@mkdir -p $(HANDOFF_DIR)
	cp $(FLOW_DIR)/eco.gds $@

# Netlists without and with supply pins
$(HANDOFF_DIR)/sheetra_chip.v: $(FLOW_DIR)/views_netlist.hash
	@mkdir -p $(HANDOFF_DIR)
	{ echo "// sheetra_chip netlist, copied by make views from eco.v at commit $(VIEW_COMMIT)"; \
		cat $(FLOW_DIR)/eco.v; } > $@

$(HANDOFF_DIR)/sheetra_chip_pg.v: $(FLOW_DIR)/views_netlist_pg.hash
	@mkdir -p $(HANDOFF_DIR)
	{ echo "// sheetra_chip netlist with supply pins, copied by make views from eco_pg.v at commit $(VIEW_COMMIT)"; \
		cat $(FLOW_DIR)/eco_pg.v; } > $@

# Parasitics of each corner
$(HANDOFF_DIR)/sheetra_chip_%.spef: $(FLOW_DIR)/views_spef_%.hash
	@mkdir -p $(HANDOFF_DIR)
	{ echo "// sheetra_chip parasitics, $*, copied by make views from eco_$(call extraction_of,$*).spef at commit $(VIEW_COMMIT)"; \
		cat $(FLOW_DIR)/eco_$(call extraction_of,$*).spef; } > $@

# Abstract
$(HANDOFF_DIR)/sheetra_chip.lef: $(FLOW_DIR)/views_abstract.hash
	VIEW=abstract VIEW_COMMIT=$(VIEW_COMMIT) HANDOFF_DIR=$(HANDOFF_DIR) FLOW_DIR=$(FLOW_DIR) \
		$(call RUN,views_abstract) $(OPENROAD) flow/views.tcl > $(LOG_DIR)/views_abstract.log 2>&1 || \
		{ tail -20 $(LOG_DIR)/views_abstract.log; exit 1; }
	@grep "^Views:" $(LOG_DIR)/views_abstract.log

# Constraints of each mode
$(HANDOFF_DIR)/sheetra_%.sdc: $(FLOW_DIR)/views_sdc_%.hash
	VIEW=sdc VIEW_MODE=$* VIEW_COMMIT=$(VIEW_COMMIT) HANDOFF_DIR=$(HANDOFF_DIR) FLOW_DIR=$(FLOW_DIR) \
		$(call RUN,views_sdc_$*) $(OPENROAD) flow/views.tcl > $(LOG_DIR)/views_sdc_$*.log 2>&1 || \
		{ tail -20 $(LOG_DIR)/views_sdc_$*.log; exit 1; }
	@grep "^Views:" $(LOG_DIR)/views_sdc_$*.log

# Timing models, one session a corner
$(HANDOFF_DIR)/sheetra_chip_%.lib: $(FLOW_DIR)/views_lib_%.hash
	VIEW=liberty VIEW_CORNER=$(call corner_of,$*) VIEW_COMMIT=$(VIEW_COMMIT) HANDOFF_DIR=$(HANDOFF_DIR) \
		FLOW_DIR=$(FLOW_DIR) $(call RUN,views_lib_$*) $(OPENROAD) flow/views.tcl > $(LOG_DIR)/views_lib_$*.log 2>&1 || \
		{ tail -20 $(LOG_DIR)/views_lib_$*.log; exit 1; }
	@grep "^Views:" $(LOG_DIR)/views_lib_$*.log
