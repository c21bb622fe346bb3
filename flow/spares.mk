# Spare cells in the layouts of release 1.1: release 1.2

SPARES := build/spares
LANE_SPARES_SIGNOFF := build/signoff/lane_spares
SCU_SPARES_SIGNOFF := build/signoff/scu_spares
SPARE_STAGE := flow/spares.tcl flow/spares_route.tcl flow/spares_import.tcl
LANE_SPARE_DISTANCE := 160
SCU_SPARE_DISTANCE := 200
SPARE_CHECK := $(CHECK_OPENROAD) scripts/spare_check.tcl
XOR_LAYERS := 49 50 66 67 125 126 133 134

# The spare levels reuse the release's stage rules in folders of their own, on the sources of release 1.1
SPARES_MAKE = $(MAKE) --no-print-directory LANE=$(SPARES)/lane SCU=$(SPARES)/scu LANE_ROUTED=spares SCU_ROUTED=spares \
  LANE_RTL="$$(echo $(ECO_SRC)/rtl/lib/*.sv $(ECO_SRC)/rtl/lane/*.sv)" \
  SCU_RTL="$$(echo $(ECO_SRC)/rtl/lib/*.sv $(ECO_SRC)/rtl/lane/*.sv $(ECO_SRC)/rtl/top/*.sv)" \
  LANE_SIGNOFF=$(LANE_SPARES_SIGNOFF) SCU_SIGNOFF=$(SCU_SPARES_SIGNOFF) CHECKS=$(SPARES)/checks HANDOFF=$(SPARES)/views \
  LANE_FILL_NETS=$(ECO)/lane/fill_nets.txt SCU_FILL_NETS=$(ECO)/scu/fill_nets.txt

ifeq ($(LANE),$(SPARES)/lane)

# The spare stage of each level, on the final database of release 1.1
# Usage: $(call spare_stage,ENVIRONMENT,LEVEL_DIR)
# A round whose tie wiring leaves a router marker keeps the sites of the spares beside it free in the next.
define spare_stage
	@rm -f $(2)/spares_avoid.txt
	@for round in 1 2 3; do \
	  $(1) RELEASE_DIR=$(ECO)/$(notdir $(2)) $(RUN) spares $(2)/logs/spares_place_$$round.log $(BACKEND_OPENROAD) flow/spares.tcl || exit 1; \
	  if $(1) $(RUN) spares $(2)/logs/spares_route_$$round.log $(BACKEND_OPENROAD) flow/spares_route.tcl; then break; fi; \
	  if [ $$round -eq 3 ]; then echo "spares: markers remain after 3 rounds"; exit 1; fi; \
	done
	@$(1) $(RUN) spares $(2)/logs/spares_import.log $(BACKEND_OPENROAD) flow/spares_import.tcl
endef

$(LANE)/spares.stamp: FORCE
	@$(STAMP) $@ "$(BACKEND_THREADS)" $(ECO)/lane/final.odb $(SPARE_STAGE) $(LANE_BACKEND)
$(LANE)/spares.odb: $(LANE)/spares.stamp
	$(call spare_stage,$(LANE_BACKEND_ENV),$(LANE))

# The top takes the spare lane's views; its grid and feed points are the release's
$(SCU)/spares.stamp: $(LANE_VIEWS) FORCE
	@$(STAMP) $@ "$(BACKEND_THREADS)" $(ECO)/scu/final.odb $(LANE_VIEWS_DIR)/scu_lane.lef $(SPARE_STAGE) $(SCU_BACKEND)
$(SCU)/spares.odb: $(SCU)/spares.stamp
	@cp $(ECO)/scu/power_sources.toml $(SCU)/power_sources.toml
	$(call spare_stage,$(SCU_BACKEND_ENV),$(SCU))

# Spare inventory, ties, chains, clocks and distance of each level
.PHONY: spare-check spare-check-selftest spare-check-used spare-layers spare-layers-selftest
spare-check:
	@status=0; \
	LEVEL_DIR=$(LANE) SPARE_DISTANCE=$(LANE_SPARE_DISTANCE) \
	  $(RUN) spares $(CHECKS)/spares_lane.log $(SPARE_CHECK) || status=1; \
	LEVEL_DIR=$(SCU) SPARE_DISTANCE=$(SCU_SPARE_DISTANCE) \
	  $(RUN) spares $(CHECKS)/spares_scu.log $(SPARE_CHECK) || status=1; \
	exit $$status

# Show that the spare check fails on each bad lane input
LANE_SPARE_ENV = LEVEL_DIR=$(LANE) SPARE_DISTANCE=$(LANE_SPARE_DISTANCE)
SPARE_CASES := input_on_logic:ties input_open:ties output_load:loads moved:placement dont_touch_cleared:placement \
  clock_pin:clocks missing_instance:placement unparsed_row:inventory unlisted:listing in_chain:chains \
  distance_short:distance empty_inventory:inventory used_output_off:used used_input_tied:used used_no_load:used
spare-check-selftest:
	@for case in $(SPARE_CASES); do \
	  name=$${case%%:*}; item=$${case#*:}; \
	  scripts/expect_failure.sh $(CHECKS)/selftest/spares_$$name.log "$$item" \
	    env $(LANE_SPARE_ENV) CHECK_EDIT=tests/cases/spares_$$name.tcl $(SPARE_CHECK) || exit 1; \
	done
	@echo "spare-check-selftest: PASS"

# Show that the spare check passes a flip-flop and a gate that a fix uses as planned
spare-check-used:
	@$(LANE_SPARE_ENV) CHECK_EDIT=tests/cases/spares_used.tcl $(RUN) spares $(CHECKS)/selftest/spares_used.log $(SPARE_CHECK)

# Compare the filled streams with release 1.1's from Via3 up, fill included
spare-layers:
	@status=0; \
	$(RUN) layers $(CHECKS)/layers_lane.log klayout -b -r scripts/layer_xor.py -rd first=$(ECO)/lane/views/scu_lane.gds \
	  -rd second=$(LANE)/views/scu_lane.gds -rd top_name=scu_lane -rd "layers=$(XOR_LAYERS)" || status=1; \
	$(RUN) layers $(CHECKS)/layers_scu.log klayout -b -r scripts/layer_xor.py -rd first=$(ECO)/scu/views/keatite_scu.gds \
	  -rd second=$(SCU)/views/keatite_scu.gds -rd top_name=keatite_scu -rd "layers=$(XOR_LAYERS)" || status=1; \
	exit $$status

# Show that the comparison fails between the lanes of releases 1.0.1 and 1.1, whose ECO rerouted nets on every layer, listed or held
spare-layers-selftest:
	scripts/expect_failure.sh $(CHECKS)/selftest/layers.log "differ" klayout -b -r scripts/layer_xor.py \
	  -rd first=$(RELEASE_LANE)/views/scu_lane.gds -rd second=$(ECO)/lane/views/scu_lane.gds -rd top_name=scu_lane \
	  -rd "layers=$(XOR_LAYERS)"
	scripts/expect_failure.sh $(CHECKS)/selftest/layers_held.log "held" klayout -b -r scripts/layer_xor.py \
	  -rd first=$(RELEASE_LANE)/views/scu_lane.gds -rd second=$(ECO)/lane/views/scu_lane.gds -rd top_name=scu_lane \
	  -rd layers=all -rd "held=$(XOR_LAYERS)" -rd threads=$(CHECK_THREADS)

# Show that the floorplan check holds the spare lane to the spare ceiling
.PHONY: floorplan-spares-selftest
floorplan-spares-selftest:
	scripts/expect_failure.sh $(CHECKS)/selftest/floorplan_spares.log "spares" \
	  env $(LANE_ENV) CHECK_STAGE=final CHECK_EDIT=tests/cases/floorplan_spares_over.tcl $(CHECK_OPENROAD) scripts/check_floorplan.tcl

# Show that the hold-buffer check counts the spare delay cells and buffers that a fix uses
.PHONY: hold-buffers-spares-selftest
hold-buffers-spares-selftest:
	scripts/expect_failure.sh $(CHECKS)/selftest/hold_buffers_spares.log "used" \
	  env CHECK_DB=$(LANE)/final.odb CHECK_EDIT=tests/cases/hold_buffers_spares_used.tcl $(CHECK_OPENROAD) scripts/hold_buffers.tcl

own-checks: spare-check spare-layers
own-checks-selftest: spare-check-selftest spare-check-used spare-layers-selftest floorplan-spares-selftest hold-buffers-spares-selftest

else ifeq ($(LANE),$(RELEASE_LANE))

# Both spare levels to GDS and views, once release 1.1 is built
.PHONY: spares-backend spares-signoff spares-views
spares-backend: eco-backend
	@$(SPARES_MAKE) backend

# Sign off both spare configurations whole, then run the own checks, the hand-off drop results, index and checksums on them
spares-signoff: spares-backend
	@status=0; \
	echo "signoff: lane with spares"; $(SIGNOFF) run signoff/lane_spares.toml || status=1; \
	echo "signoff: top with spares"; $(SIGNOFF) run signoff/scu_spares.toml || status=1; \
	echo "signoff: own checks with spares"; $(SPARES_MAKE) -k own-checks || status=1; \
	echo "signoff: spare hand-off"; $(SPARES_MAKE) views-chains views-ir views-index gds-checksums || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: SPARES FAIL, see above"; exit 1; fi; \
	echo "signoff: SPARES PASS, both levels and every own check"

spares-views: spares-backend
	@$(SPARES_MAKE) views
views: spares-views
endif
