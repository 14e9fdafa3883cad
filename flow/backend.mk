# Back-end stages

.PHONY: cts global-route route finish gds eco

cts: $(FLOW_DIR)/5_cts.odb
global-route: $(FLOW_DIR)/6_global_route.odb
route: $(FLOW_DIR)/7_detail_route.odb
finish: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds
eco: $(FLOW_DIR)/eco.gds

BACKEND_COMMON := flow/timing.tcl flow/settings.tcl $(SDC_FILES)

# Layout views for streaming
# The LEF list comes from the flow settings, and each LEF has its GDS in the
# sibling gds folder of the same library.
STREAM_LEFS := $(shell echo 'source flow/settings.tcl; puts [concat $$tech_lef $$cell_lefs]' | tclsh)
STREAM_GDS := $(foreach lef,$(filter-out %_tech.lef,$(STREAM_LEFS)),$(subst /lef/,/gds/,$(lef:.lef=.gds)))
KLAYOUT = env PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz

$(eval $(call hash_rule,5_cts,$(FLOW_DIR)/4_place.odb flow/5_cts.tcl $(BACKEND_COMMON)))
$(eval $(call hash_rule,6_global_route,$(FLOW_DIR)/5_cts.odb flow/6_global_route.tcl $(BACKEND_COMMON)))
$(eval $(call hash_rule,7_detail_route,$(FLOW_DIR)/6_global_route.odb flow/7_detail_route.tcl $(BACKEND_COMMON)))
$(eval $(call hash_rule,8_finish,$(FLOW_DIR)/7_detail_route.odb flow/8_finish.tcl $(BACKEND_COMMON)))
$(eval $(call hash_rule,9_gds,$(FLOW_DIR)/final.def flow/9_gds.py flow/fill.py))
$(eval $(call hash_rule,eco1,$(FLOW_DIR)/final.odb $(FLOW_DIR)/final_slow.spef $(FLOW_DIR)/final_fast.spef flow/eco.tcl $(BACKEND_COMMON)))
$(eval $(call hash_rule,eco2,$(FLOW_DIR)/eco1.odb $(FLOW_DIR)/eco1_slow.spef $(FLOW_DIR)/eco1_fast.spef flow/eco.tcl $(BACKEND_COMMON)))
$(eval $(call hash_rule,eco3,$(FLOW_DIR)/eco2.odb $(FLOW_DIR)/eco2_slow.spef $(FLOW_DIR)/eco2_fast.spef flow/eco.tcl $(BACKEND_COMMON)))
$(eval $(call hash_rule,eco_clock,$(FLOW_DIR)/eco3.odb $(FLOW_DIR)/eco3_slow.spef $(FLOW_DIR)/eco3_fast.spef flow/eco_clock.tcl $(BACKEND_COMMON)))
$(eval $(call hash_rule,eco4,$(FLOW_DIR)/eco_clock.odb $(FLOW_DIR)/eco_clock_slow.spef $(FLOW_DIR)/eco_clock_fast.spef flow/eco.tcl $(BACKEND_COMMON)))
$(eval $(call hash_rule,eco,$(FLOW_DIR)/eco4.odb $(FLOW_DIR)/eco4_slow.spef $(FLOW_DIR)/eco4_fast.spef flow/eco.tcl $(BACKEND_COMMON)))
$(eval $(call hash_rule,eco_gds,$(FLOW_DIR)/eco.def flow/9_gds.py flow/fill.py))

# Clock tree and post-tree repair
$(FLOW_DIR)/5_cts.odb: $(FLOW_DIR)/5_cts.hash
	@echo "Clock tree"
	$(call RUN,5_cts) $(OPENROAD) flow/5_cts.tcl > $(LOG_DIR)/5_cts.log 2>&1 || \
		{ tail -20 $(LOG_DIR)/5_cts.log; exit 1; }
	@grep "^CTS:\|^SRAM clock lead" $(LOG_DIR)/5_cts.log

# Global route, SRAM input diodes and antenna repair
$(FLOW_DIR)/6_global_route.odb: $(FLOW_DIR)/6_global_route.hash
	@echo "Global route"
	$(call RUN,6_global_route) $(OPENROAD) flow/6_global_route.tcl > $(LOG_DIR)/6_global_route.log 2>&1 || \
		{ tail -20 $(LOG_DIR)/6_global_route.log; exit 1; }
	@grep "^Global route" $(LOG_DIR)/6_global_route.log

# Detailed route
$(FLOW_DIR)/7_detail_route.odb: $(FLOW_DIR)/7_detail_route.hash
	@echo "Detailed route"
	$(call RUN,7_detail_route) $(OPENROAD) flow/7_detail_route.tcl > $(LOG_DIR)/7_detail_route.log 2>&1 || \
		{ tail -20 $(LOG_DIR)/7_detail_route.log; exit 1; }
	@grep "^Detailed route:" $(LOG_DIR)/7_detail_route.log

# Fill cells, final checks, database, DEF and netlists
$(FLOW_DIR)/final.odb: $(FLOW_DIR)/8_finish.hash
	@echo "Finish"
	$(call RUN,8_finish) $(OPENROAD) flow/8_finish.tcl > $(LOG_DIR)/8_finish.log 2>&1 || \
		{ tail -20 $(LOG_DIR)/8_finish.log; exit 1; }
	@grep "^Finish:\|FLW-0008" $(LOG_DIR)/8_finish.log

$(FLOW_DIR)/final.def $(FLOW_DIR)/final_slow.spef $(FLOW_DIR)/final_fast.spef: $(FLOW_DIR)/final.odb

# Stream, seal ring and fill
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/9_gds.hash
	@echo "GDS"
	$(call RUN,9_gds) $(KLAYOUT) -r flow/9_gds.py -rd def_file=$(FLOW_DIR)/final.def \
		-rd gds_file=$(FLOW_DIR)/9_stream.gds -rd work_dir=$(FLOW_DIR) \
		-rd lef_files="$(STREAM_LEFS)" -rd cell_gds="$(STREAM_GDS)" > $(LOG_DIR)/9_gds.log 2>&1 || \
		{ tail -20 $(LOG_DIR)/9_gds.log; exit 1; }
	$(call RUN,9_fill) $(KLAYOUT) -r flow/fill.py -rd input_file=$(FLOW_DIR)/9_stream.gds \
		-rd output_file=$@ -rd def_file=$(FLOW_DIR)/final.def -rd report_file=$(FLOW_DIR)/reports/9_fill.txt > $(LOG_DIR)/9_fill.log 2>&1 || \
		{ tail -20 $(LOG_DIR)/9_fill.log; exit 1; }
	@grep "^fill: density\|^fill: window" $(LOG_DIR)/9_fill.log

# Timing ECO on the routed database, in five rounds, with its own stream
# The first round buffers slow drivers, the second and third give clock delay
# where sizing falls short. The clock stage then repairs the tree itself
# (flow/eco_clock.tcl), and the fourth and fifth rounds repair setup and hold
# on its new wires and on those of the third round's delay cells.
define eco_round
$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).hash
	@echo "ECO, $(3) round"
	ECO_INPUT=$(2) ECO_OUTPUT=$(1) $(call RUN,$(1)) $(OPENROAD) flow/eco.tcl > $(LOG_DIR)/$(1).log 2>&1 || \
		{ tail -20 $(LOG_DIR)/$(1).log; exit 1; }
	@grep "^ECO:" $(LOG_DIR)/$(1).log

$(FLOW_DIR)/$(1)_slow.spef $(FLOW_DIR)/$(1)_fast.spef: $(FLOW_DIR)/$(1).odb
endef

$(eval $(call eco_round,eco1,final,first))
$(eval $(call eco_round,eco2,eco1,second))
$(eval $(call eco_round,eco3,eco2,third))

# Clock tree repair between the third and fourth rounds
$(FLOW_DIR)/eco_clock.odb: $(FLOW_DIR)/eco_clock.hash
	@echo "ECO, clock tree repair"
	ECO_INPUT=eco3 ECO_OUTPUT=eco_clock $(call RUN,eco_clock) $(OPENROAD) flow/eco_clock.tcl > $(LOG_DIR)/eco_clock.log 2>&1 || \
		{ tail -20 $(LOG_DIR)/eco_clock.log; exit 1; }
	@grep "^Clock ECO:" $(LOG_DIR)/eco_clock.log

$(FLOW_DIR)/eco_clock_slow.spef $(FLOW_DIR)/eco_clock_fast.spef: $(FLOW_DIR)/eco_clock.odb

$(eval $(call eco_round,eco4,eco_clock,fourth))
$(eval $(call eco_round,eco,eco4,fifth))

$(FLOW_DIR)/eco.def: $(FLOW_DIR)/eco.odb

$(FLOW_DIR)/eco.gds: $(FLOW_DIR)/eco_gds.hash
	$(call RUN,eco_gds) $(KLAYOUT) -r flow/9_gds.py -rd def_file=$(FLOW_DIR)/eco.def \
		-rd gds_file=$(FLOW_DIR)/eco_stream.gds -rd work_dir=$(FLOW_DIR) \
		-rd lef_files="$(STREAM_LEFS)" -rd cell_gds="$(STREAM_GDS)" > $(LOG_DIR)/eco_gds.log 2>&1 || \
		{ tail -20 $(LOG_DIR)/eco_gds.log; exit 1; }
	$(call RUN,eco_fill) $(KLAYOUT) -r flow/fill.py -rd input_file=$(FLOW_DIR)/eco_stream.gds \
		-rd output_file=$@ -rd def_file=$(FLOW_DIR)/eco.def -rd report_file=$(FLOW_DIR)/reports/eco_fill.txt > $(LOG_DIR)/eco_fill.log 2>&1 || \
		{ tail -20 $(LOG_DIR)/eco_fill.log; exit 1; }
	@grep "^fill: density\|^fill: window" $(LOG_DIR)/eco_fill.log

# Pictures of the final layout for the run records
# The pictures are committed, so a fresh checkout dates them after the build
# folder's database: they follow the content hash of their inputs instead.
picture: runs/final.png runs/spares_decap.png

$(eval $(call hash_rule,picture,$(FLOW_DIR)/eco.odb flow/picture.tcl flow/shrink_image.py))
$(eval $(call hash_rule,spare_map,$(FLOW_DIR)/eco.odb flow/spare_map.tcl flow/settings.tcl))

runs/final.png: $(FLOW_DIR)/picture.hash
	$(OPENROAD) flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1 || { tail -20 $(LOG_DIR)/picture.log; exit 1; }
	$(PYTHON_EXE) flow/shrink_image.py $(FLOW_DIR)/final_full.png $@ 2

runs/spares_decap.png: $(FLOW_DIR)/spare_map.hash
	DATABASE=$(FLOW_DIR)/eco.odb OUTPUT=$@ $(OPENROAD) flow/spare_map.tcl > $(LOG_DIR)/spare_map.log 2>&1 || \
		{ tail -20 $(LOG_DIR)/spare_map.log; exit 1; }
	@grep "^spare_map:" $(LOG_DIR)/spare_map.log | tail -1
