# Back end: scan stitching, clock tree, routing, GDS and hand-off views

BACKEND_THREADS ?= 6
BACKEND_OPENROAD := openroad -exit -no_init -threads $(BACKEND_THREADS)
BACKEND_SCRIPTS := flow/kit.tcl flow/rc.tcl flow/buffer_chains.tcl flow/scan_chains.tcl flow/report_stage.tcl flow/flow_sdc.tcl flow/channels.tcl flow/clock_tree.tcl
LANE_BACKEND_ENV := $(LANE_ENV) LEVEL=lane THREADS=$(BACKEND_THREADS)
LANE_BACKEND := $(LANE_CONFIG) $(LANE_SDC) flow/backend_lane.tcl $(BACKEND_SCRIPTS)

# ---------------------------------------------------------------------------
# Lane

.PHONY: lane-stitch
lane-stitch: $(LANE)/stitch.odb

$(LANE)/stitch.stamp: $(LANE)/place.odb FORCE
	@$(STAMP) $@ "$(BACKEND_THREADS)" $< flow/stitch_lane.tcl $(LANE_BACKEND)
$(LANE)/stitch.odb: $(LANE)/stitch.stamp
	@$(LANE_BACKEND_ENV) $(RUN) stitch $(LANE)/logs/stitch.log $(BACKEND_OPENROAD) flow/stitch_lane.tcl

.PHONY: lane-cts
lane-cts: $(LANE)/cts.odb

$(LANE)/cts.stamp: $(LANE)/stitch.odb FORCE
	@$(STAMP) $@ "$(BACKEND_THREADS)" $< flow/cts_lane.tcl $(LANE_BACKEND)
$(LANE)/cts.odb: $(LANE)/cts.stamp
	@$(LANE_BACKEND_ENV) $(RUN) cts $(LANE)/logs/cts.log $(BACKEND_OPENROAD) flow/cts_lane.tcl

.PHONY: lane-grt lane-route
lane-grt: $(LANE)/grt.odb
lane-route: $(LANE)/route.odb

$(LANE)/grt.stamp: $(LANE)/cts.odb FORCE
	@$(STAMP) $@ "$(BACKEND_THREADS)" $< flow/grt.tcl $(LANE_BACKEND)
$(LANE)/grt.odb: $(LANE)/grt.stamp
	@$(LANE_BACKEND_ENV) $(RUN) grt $(LANE)/logs/grt.log $(BACKEND_OPENROAD) flow/grt.tcl

$(LANE)/route.stamp: $(LANE)/grt.odb FORCE
	@$(STAMP) $@ "$(BACKEND_THREADS)" $< flow/route.tcl $(LANE_BACKEND)
$(LANE)/route.odb: $(LANE)/route.stamp
	@$(LANE_BACKEND_ENV) ROUTE_FROM=grt $(RUN) route $(LANE)/logs/route.log $(BACKEND_OPENROAD) flow/route.tcl

# Routed database for the final stage: the lane closes in its ECO stage, the top is taken from the route
LANE_ROUTED ?= eco

.PHONY: lane-eco lane-final lane-gds lane-views
lane-eco: $(LANE)/eco.odb
lane-final: $(LANE)/final.gds $(LANE)/layout.png
lane-views: $(LANE)/views.done

$(LANE)/eco.stamp: $(LANE)/route.odb FORCE
	@$(STAMP) $@ "$(BACKEND_THREADS)" $< flow/eco.tcl flow/extract.tcl $(LANE_BACKEND)
$(LANE)/eco.odb: $(LANE)/eco.stamp
	@for corner in slow fast; do \
	  $(LANE_BACKEND_ENV) EXTRACT_FROM=route CORNER=$$corner EXTRACT_RESISTANCE=scaled SPEF_OUT=$(LANE)/spef/route_$$corner.spef \
	    $(RUN) extract $(LANE)/logs/extract_route_$$corner.log $(BACKEND_OPENROAD) flow/extract.tcl; \
	done
	@$(LANE_BACKEND_ENV) $(RUN) eco $(LANE)/logs/eco.log $(BACKEND_OPENROAD) flow/eco.tcl

$(LANE)/final.stamp: $(LANE)/$(LANE_ROUTED).odb FORCE
	@$(STAMP) $@ "$(BACKEND_THREADS) $(LANE_ROUTED)" $< flow/final.tcl flow/extract.tcl flow/final_timing.tcl $(LANE_BACKEND)
$(LANE)/final.odb: $(LANE)/final.stamp
	@$(LANE_BACKEND_ENV) FINAL_FROM=$(LANE_ROUTED) $(RUN) final $(LANE)/logs/final.log $(BACKEND_OPENROAD) flow/final.tcl
	@for corner in slow typ fast; do \
	  $(LANE_BACKEND_ENV) EXTRACT_FROM=final CORNER=$$corner EXTRACT_RESISTANCE=nominal SPEF_OUT=$(LANE)/views/scu_lane_$$corner.spef \
	    $(RUN) extract $(LANE)/logs/extract_final_$$corner.log $(BACKEND_OPENROAD) flow/extract.tcl; \
	done
	@$(LANE_BACKEND_ENV) $(RUN) final $(LANE)/logs/final_timing.log $(BACKEND_OPENROAD) flow/final_timing.tcl

# GDS from the routed DEF, with the kit's cell and SRAM layouts
KIT_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef
KIT_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
LANE_LEFS := $(KIT_LEF)/sg13g2_tech.lef $(KIT_LEF)/sg13g2_stdcell.lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
LANE_GDS := $(KIT_GDS) $(SRAM_DIR)/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds

$(LANE)/final.gds: $(LANE)/final.odb flow/gds.py
	@$(RUN) gds $(LANE)/logs/gds.log klayout -b -zz -r flow/gds.py -rd def_file=$(LANE)/final.def \
	  -rd top_name=scu_lane -rd "lefs=$(LANE_LEFS)" -rd "gds=$(LANE_GDS)" -rd out_file=$@

# Nets of the setup paths within FILL_SLACK ns of failing at the slow corner, in every mode
FILL_SLACK := 0.3
FILL_OPENROAD := openroad -exit -no_init -threads 2

# Usage: $(call fill_nets,ENVIRONMENT,LEVEL_DIR)
define fill_nets
	@rm -f $(2)/fill_nets_*.txt
	@for mode in $(MODES); do \
	  $(1) MODE=$$mode CORNER=slow THREADS=2 FILL_SLACK=$(FILL_SLACK) \
	    $(RUN) fill-nets $(2)/logs/fill_nets_$$mode.log $(FILL_OPENROAD) flow/fill_nets.tcl || exit 1; \
	done
	@sort -u $(2)/fill_nets_*.txt > $(2)/fill_nets.txt
endef

$(LANE)/fill_nets.stamp: $(LANE)/final.odb FORCE
	@$(STAMP) $@ "$(FILL_SLACK)" $< $(LANE)/views/scu_lane_slow.spef $(LANE_SDC) flow/fill_nets.tcl
$(LANE)/fill_nets.txt: $(LANE)/fill_nets.stamp
	$(call fill_nets,$(LANE_ENV),$(LANE))

# Filled GDS, which sign-off reads and the top and the integrator take
# The top's chip grid crosses every lane on TopMetal2, so the lane's fill on that layer keeps clear of
# the top's straps, and waits for the top's final database.
.PHONY: lane-fill
lane-fill: $(LANE)/views/scu_lane.gds
# A level whose nets are those of an earlier layout may take that layout's list (LANE_FILL_NETS, SCU_FILL_NETS)
LANE_FILL_NETS ?= $(LANE)/fill_nets.txt
SCU_FILL_NETS ?= $(SCU)/fill_nets.txt
# A top that takes a released lane as it is (LANE_FILL_PARENT) leaves the lane's fill to the top it was filled for.
LANE_FILL_PARENT ?= $(SCU)
$(LANE)/fill.stamp: $(LANE)/final.gds $(LANE_FILL_NETS) $(LANE_FILL_PARENT)/final.odb FORCE
	@$(STAMP) $@ "parent_layers=TopMetal2" $< $(LANE_FILL_NETS) $(LANE)/final.def $(LANE_LEFS) \
	  $(LANE_FILL_PARENT)/final.def $(SCU_LEFS) flow/fill.py
LANE_FILL = -rd in_file=$(LANE)/final.gds -rd top_name=scu_lane -rd def_file=$(LANE)/final.def -rd "lefs=$(LANE_LEFS)" \
  -rd parent_def=$(LANE_FILL_PARENT)/final.def -rd "parent_lefs=$(SCU_LEFS)" -rd parent_layers=TopMetal2
$(LANE)/views/scu_lane.gds: $(LANE)/fill.stamp
	@mkdir -p $(@D)
	@$(RUN) fill $(LANE)/logs/fill.log klayout -b -r flow/fill.py $(LANE_FILL) -rd nets=$(LANE_FILL_NETS) -rd out_file=$@

$(LANE)/layout.png: $(LANE)/final.gds flow/picture.py
	@$(RUN) picture $(LANE)/logs/picture.log klayout -zz -r flow/picture.py -rd gds_file=$< -rd png_file=$@

# Block views, one corner and one mode a session
$(LANE)/views.done: $(LANE)/final.odb flow/views.tcl flow/views_sdc.tcl
	@for corner in slow typ fast; do \
	  $(LANE_BACKEND_ENV) CORNER=$$corner $(RUN) views $(LANE)/logs/views_$$corner.log $(BACKEND_OPENROAD) flow/views.tcl; \
	done
	@for mode in $(MODES); do \
	  $(LANE_BACKEND_ENV) MODE=$$mode $(RUN) views $(LANE)/logs/views_$$mode.log $(BACKEND_OPENROAD) flow/views_sdc.tcl; \
	done
	@touch $@

# ---------------------------------------------------------------------------
# Top

SCU_BACKEND_ENV := $(SCU_ENV) LEVEL=scu THREADS=$(BACKEND_THREADS)
SCU_BACKEND := $(SCU_CONFIG) $(SCU_SDC) flow/backend_scu.tcl flow/test_modes.tcl flow/top_tree.tcl $(BACKEND_SCRIPTS)
SCU_ROUTED ?= eco

.PHONY: scu-stitch scu-cts scu-grt scu-route scu-eco scu-final scu-views
scu-stitch: $(SCU)/stitch.odb
scu-cts: $(SCU)/cts.odb
scu-grt: $(SCU)/grt.odb
scu-route: $(SCU)/route.odb
scu-eco: $(SCU)/eco.odb
scu-final: $(SCU)/final.gds $(SCU)/layout.png $(SCU)/views/keatite_scu.gds
scu-views: $(SCU)/views.done

$(SCU)/stitch.stamp: $(SCU)/place.odb FORCE
	@$(STAMP) $@ "$(BACKEND_THREADS)" $< flow/stitch_scu.tcl $(SCU_BACKEND)
$(SCU)/stitch.odb: $(SCU)/stitch.stamp
	@$(SCU_BACKEND_ENV) $(RUN) stitch $(SCU)/logs/stitch.log $(BACKEND_OPENROAD) flow/stitch_scu.tcl

# The branches are balanced against each lane's own tree, as its timing view gives it
$(SCU)/cts.stamp: $(SCU)/stitch.odb FORCE
	@$(STAMP) $@ "$(BACKEND_THREADS)" $< $(LANE_VIEWS_DIR)/scu_lane_slow.lib $(LANE_VIEWS_DIR)/scu_lane_fast.lib flow/cts_scu.tcl $(SCU_BACKEND)
# Then repair the test modes, each in a session of its own
$(SCU)/cts.odb: $(SCU)/cts.stamp
	@$(SCU_BACKEND_ENV) $(RUN) cts $(SCU)/logs/cts.log $(BACKEND_OPENROAD) flow/cts_scu.tcl
	@for mode in shift capture; do \
	  $(SCU_BACKEND_ENV) MODE=$$mode STAGE=cts $(RUN) test-modes $(SCU)/logs/cts_$$mode.log $(BACKEND_OPENROAD) flow/test_modes.tcl; \
	done

$(SCU)/grt.stamp: $(SCU)/cts.odb FORCE
	@$(STAMP) $@ "$(BACKEND_THREADS)" $< flow/grt.tcl $(SCU_BACKEND)
$(SCU)/grt.odb: $(SCU)/grt.stamp
	@$(SCU_BACKEND_ENV) $(RUN) grt $(SCU)/logs/grt.log $(BACKEND_OPENROAD) flow/grt.tcl

$(SCU)/route.stamp: $(SCU)/grt.odb FORCE
	@$(STAMP) $@ "$(BACKEND_THREADS)" $< flow/route.tcl $(SCU_BACKEND)
$(SCU)/route.odb: $(SCU)/route.stamp
	@$(SCU_BACKEND_ENV) ROUTE_FROM=grt $(RUN) route $(SCU)/logs/route.log $(BACKEND_OPENROAD) flow/route.tcl

$(SCU)/eco.stamp: $(SCU)/route.odb FORCE
	@$(STAMP) $@ "$(BACKEND_THREADS)" $< flow/eco.tcl flow/extract.tcl $(SCU_BACKEND)
$(SCU)/eco.odb: $(SCU)/eco.stamp
	@for corner in slow fast; do \
	  $(SCU_BACKEND_ENV) EXTRACT_FROM=route CORNER=$$corner EXTRACT_RESISTANCE=scaled SPEF_OUT=$(SCU)/spef/route_$$corner.spef \
	    $(RUN) extract $(SCU)/logs/extract_route_$$corner.log $(BACKEND_OPENROAD) flow/extract.tcl; \
	done
	@$(SCU_BACKEND_ENV) $(RUN) eco $(SCU)/logs/eco.log $(BACKEND_OPENROAD) flow/eco.tcl

$(SCU)/final.stamp: $(SCU)/$(SCU_ROUTED).odb FORCE
	@$(STAMP) $@ "$(BACKEND_THREADS) $(SCU_ROUTED)" $< flow/final.tcl flow/extract.tcl flow/final_timing.tcl $(SCU_BACKEND)
$(SCU)/final.odb: $(SCU)/final.stamp
	@$(SCU_BACKEND_ENV) FINAL_FROM=$(SCU_ROUTED) $(RUN) final $(SCU)/logs/final.log $(BACKEND_OPENROAD) flow/final.tcl
	@for corner in slow typ fast; do \
	  $(SCU_BACKEND_ENV) EXTRACT_FROM=final CORNER=$$corner EXTRACT_RESISTANCE=nominal SPEF_OUT=$(SCU)/views/keatite_scu_$$corner.spef \
	    $(RUN) extract $(SCU)/logs/extract_final_$$corner.log $(BACKEND_OPENROAD) flow/extract.tcl; \
	done
	@$(SCU_BACKEND_ENV) $(RUN) final $(SCU)/logs/final_timing.log $(BACKEND_OPENROAD) flow/final_timing.tcl

# GDS with the kit's cells, the top's SRAMs and the filled lane that the lane's sign-off read
SCU_LEFS := $(KIT_LEF)/sg13g2_tech.lef $(KIT_LEF)/sg13g2_stdcell.lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(LANE_VIEWS_DIR)/scu_lane.lef
SCU_GDS := $(LANE)/views/scu_lane.gds $(KIT_GDS) $(SRAM_DIR)/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds

$(SCU)/final.gds: $(SCU)/final.odb $(LANE)/views/scu_lane.gds flow/gds.py
	@$(RUN) gds $(SCU)/logs/gds.log klayout -b -zz -r flow/gds.py -rd def_file=$(SCU)/final.def \
	  -rd top_name=keatite_scu -rd "lefs=$(SCU_LEFS)" -rd "gds=$(SCU_GDS)" -rd out_file=$@

# Fill the top's own areas up to TopMetal1, and TopMetal2 over the lanes too
$(SCU)/fill_nets.stamp: $(SCU)/final.odb FORCE
	@$(STAMP) $@ "$(FILL_SLACK)" $< $(SCU)/views/keatite_scu_slow.spef $(LANE_VIEWS_DIR)/scu_lane_slow.lib $(SCU_SDC) flow/fill_nets.tcl
$(SCU)/fill_nets.txt: $(SCU)/fill_nets.stamp
	$(call fill_nets,$(SCU_ENV),$(SCU))

$(SCU)/fill.stamp: $(SCU)/final.gds $(SCU_FILL_NETS) FORCE
	@$(STAMP) $@ "blocks=scu_lane over_blocks=TopMetal2" $< $(SCU_FILL_NETS) $(SCU)/final.def $(SCU_LEFS) flow/fill.py
$(SCU)/views/keatite_scu.gds: $(SCU)/fill.stamp
	@mkdir -p $(@D)
	@$(RUN) fill $(SCU)/logs/fill.log klayout -b -r flow/fill.py -rd in_file=$(SCU)/final.gds -rd out_file=$@ \
	  -rd top_name=keatite_scu -rd def_file=$(SCU)/final.def -rd "lefs=$(SCU_LEFS)" -rd nets=$(SCU_FILL_NETS) \
	  -rd blocks=scu_lane -rd over_blocks=TopMetal2

$(SCU)/layout.png: $(SCU)/final.gds flow/picture.py
	@$(RUN) picture $(SCU)/logs/picture.log klayout -zz -r flow/picture.py -rd gds_file=$< -rd png_file=$@ -rd size=3000

$(SCU)/views.done: $(SCU)/final.odb flow/views.tcl flow/views_sdc.tcl
	@for corner in slow typ fast; do \
	  $(SCU_BACKEND_ENV) CORNER=$$corner $(RUN) views $(SCU)/logs/views_$$corner.log $(BACKEND_OPENROAD) flow/views.tcl; \
	done
	@for mode in $(MODES); do \
	  $(SCU_BACKEND_ENV) MODE=$$mode $(RUN) views $(SCU)/logs/views_$$mode.log $(BACKEND_OPENROAD) flow/views_sdc.tcl; \
	done
	@touch $@

# ---------------------------------------------------------------------------
# Both levels

.PHONY: views backend
views: lane-views scu-views
backend: lane-final lane-views scu-final scu-views
