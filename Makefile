# Keatite-SCU

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE

THREADS ?= 6
export THREADS
export TMPDIR := /tmp
export FLOW_DIR := flow

OPENROAD := openroad -exit -no_init -threads $(THREADS)
RUN := flow/run.sh
STAMP := flow/stamp.sh

include flow/lane.mk flow/scu.mk

KIT_SCRIPTS := flow/kit.tcl flow/rc.tcl flow/buffer_chains.tcl

# ---------------------------------------------------------------------------
# Lane flow

.PHONY: lane-synth lane-floorplan lane-pdn lane-place lane-abstract
lane-synth: $(LANE)/synth.v
lane-floorplan: $(LANE)/floorplan.odb
lane-pdn: $(LANE)/pdn.odb
lane-place: $(LANE)/place.odb
lane-abstract: $(LANE)/abstract/scu_lane.lef

$(LANE)/synth.stamp: FORCE
	@$(STAMP) $@ "$(LANE_RTL)" $(LANE_RTL) flow/synth.tcl flow/net_names.py $(LANE_CONFIG)
$(LANE)/synth.v: $(LANE)/synth.stamp
	@$(LANE_ENV) RTL="$(LANE_RTL)" $(RUN) synth $(LANE)/logs/synth.log yosys -c flow/synth.tcl

$(LANE)/floorplan.stamp: $(LANE)/synth.v FORCE
	@$(STAMP) $@ "$(THREADS)" $< flow/floorplan_lane.tcl $(LANE_CONFIG) $(KIT_SCRIPTS)
$(LANE)/floorplan.odb: $(LANE)/floorplan.stamp
	@$(LANE_ENV) $(RUN) floorplan $(LANE)/logs/floorplan.log $(OPENROAD) flow/floorplan_lane.tcl

$(LANE)/pdn.stamp: $(LANE)/floorplan.odb FORCE
	@$(STAMP) $@ "$(THREADS)" $< flow/pdn_lane.tcl $(LANE_CONFIG) $(KIT_SCRIPTS)
$(LANE)/pdn.odb: $(LANE)/pdn.stamp
	@$(LANE_ENV) $(RUN) pdn $(LANE)/logs/pdn.log $(OPENROAD) flow/pdn_lane.tcl

$(LANE)/place.stamp: $(LANE)/pdn.odb FORCE
	@$(STAMP) $@ "$(THREADS)" $< flow/place.tcl $(LANE_CONFIG) $(LANE_SDC) $(KIT_SCRIPTS)
$(LANE)/place.odb: $(LANE)/place.stamp
	@$(LANE_ENV) $(RUN) place $(LANE)/logs/place.log $(OPENROAD) flow/place.tcl

# Early block views for the top from the placed lane, one corner a session
$(LANE)/abstract.stamp: $(LANE)/place.odb FORCE
	@$(STAMP) $@ "$(THREADS)" $< flow/abstract.tcl $(LANE_CONFIG) $(LANE_SDC) $(KIT_SCRIPTS)
$(LANE)/abstract/scu_lane.lef: $(LANE)/abstract.stamp
	@for corner in slow typ fast; do \
	  $(LANE_ENV) CORNER=$$corner $(RUN) abstract $(LANE)/logs/abstract_$$corner.log $(OPENROAD) flow/abstract.tcl; \
	done

# Clock tree, routing and GDS of the lane follow from place.odb

# ---------------------------------------------------------------------------
# Top flow

.PHONY: scu-synth scu-floorplan scu-pdn scu-place
scu-synth: $(SCU)/synth.v
scu-floorplan: $(SCU)/floorplan.odb
scu-pdn: $(SCU)/pdn.odb
scu-place: $(SCU)/place.odb

# The lane's views that the top reads: the routed lane's (views.done), or the placed lane's abstract
ifeq ($(LANE_VIEWS_DIR),$(LANE)/views)
LANE_VIEWS := $(LANE)/views.done
else
LANE_VIEWS := $(LANE_VIEWS_DIR)/scu_lane.lef
endif

$(SCU)/synth.stamp: FORCE
	@$(STAMP) $@ "$(SCU_RTL)" $(SCU_RTL) flow/synth.tcl flow/net_names.py $(SCU_CONFIG)
$(SCU)/synth.v: $(SCU)/synth.stamp
	@$(SCU_ENV) RTL="$(SCU_RTL)" $(RUN) synth $(SCU)/logs/synth.log yosys -c flow/synth.tcl

$(SCU)/floorplan.stamp: $(SCU)/synth.v $(LANE_VIEWS) FORCE
	@$(STAMP) $@ "$(THREADS)" $< $(LANE_VIEWS_DIR)/scu_lane.lef flow/floorplan_scu.tcl $(SCU_CONFIG) $(KIT_SCRIPTS)
$(SCU)/floorplan.odb: $(SCU)/floorplan.stamp
	@$(SCU_ENV) $(RUN) floorplan $(SCU)/logs/floorplan.log $(OPENROAD) flow/floorplan_scu.tcl

$(SCU)/pdn.stamp: $(SCU)/floorplan.odb FORCE
	@$(STAMP) $@ "$(THREADS)" $< flow/pdn_scu.tcl $(SCU_CONFIG) $(KIT_SCRIPTS)
$(SCU)/pdn.odb: $(SCU)/pdn.stamp
	@$(SCU_ENV) $(RUN) pdn $(SCU)/logs/pdn.log $(OPENROAD) flow/pdn_scu.tcl

$(SCU)/place.stamp: $(SCU)/pdn.odb $(LANE_VIEWS) FORCE
	@$(STAMP) $@ "$(THREADS)" $< $(LANE_VIEWS_DIR)/scu_lane_slow.lib $(LANE_VIEWS_DIR)/scu_lane_fast.lib flow/place.tcl $(SCU_CONFIG) $(SCU_SDC) $(KIT_SCRIPTS)
$(SCU)/place.odb: $(SCU)/place.stamp
	@$(SCU_ENV) $(RUN) place $(SCU)/logs/place.log $(OPENROAD) flow/place.tcl

# ---------------------------------------------------------------------------
# Checks

.PHONY: lane-check-constraints lane-check-floorplan lane-check-chains scu-check-constraints scu-check-floorplan check-selftest scu-check-selftest
MODES := func shift capture

# Hold each mode's SDC to the placed lane: every name matches, every port and endpoint is timed
lane-check-constraints: $(LANE)/place.odb
	@for mode in $(MODES); do \
	  $(LANE_ENV) MODE=$$mode CHECK_STAGE=place $(RUN) constraints $(LANE)/logs/check_constraints_$$mode.log $(OPENROAD) scripts/check_constraints.tcl; \
	done

# Hold the lane's floorplan and placement to the plan's targets
lane-check-floorplan: $(LANE)/place.odb
	@for stage in floorplan place; do \
	  $(LANE_ENV) CHECK_STAGE=$$stage $(RUN) check $(LANE)/logs/check_floorplan_$$stage.log $(OPENROAD) scripts/check_floorplan.tcl; \
	done

# Count the lane's chains once they are stitched
lane-check-chains: $(LANE)/stitch.odb
	@$(LANE_ENV) CHECK_STAGE=stitch $(RUN) check $(LANE)/logs/check_floorplan_stitch.log $(OPENROAD) scripts/check_floorplan.tcl

scu-check-constraints: $(SCU)/place.odb
	@for mode in $(MODES); do \
	  $(SCU_ENV) MODE=$$mode CHECK_STAGE=place $(RUN) constraints $(SCU)/logs/check_constraints_$$mode.log $(OPENROAD) scripts/check_constraints.tcl; \
	done

scu-check-floorplan: $(SCU)/place.odb
	@for stage in floorplan place; do \
	  $(SCU_ENV) CHECK_STAGE=$$stage $(RUN) check $(SCU)/logs/check_floorplan_$$stage.log $(OPENROAD) scripts/check_floorplan.tcl; \
	done

# Show that both checks fail on bad inputs
check-selftest: $(LANE)/place.odb
	@scripts/expect_failure.sh $(LANE)/logs/selftest_floorplan.log "macros orientation halo" \
	  env $(LANE_ENV) CHECK_STAGE=place CHECK_EDIT=tests/cases/lane_bad_floorplan.tcl $(OPENROAD) scripts/check_floorplan.tcl
	@scripts/expect_failure.sh $(LANE)/logs/selftest_constraints.log "matches delay" \
	  env $(LANE_ENV) MODE=func CHECK_STAGE=place CHECK_SDC=tests/cases/lane_bad_constraints.sdc $(OPENROAD) scripts/check_constraints.tcl

# Show that the top's outline items fail on a grown die (needs the top's floorplan, so not in CI)
scu-check-selftest: $(SCU)/floorplan.odb
	@scripts/expect_failure.sh $(SCU)/logs/selftest_floorplan.log "die_area empty_bands" \
	  env $(SCU_ENV) CHECK_STAGE=floorplan CHECK_EDIT=tests/cases/scu_bad_floorplan.tcl $(OPENROAD) scripts/check_floorplan.tcl

# ---------------------------------------------------------------------------
# Continuous integration

.PHONY: ci-flow ci-floorplan ci-selftest
LANE_EARLY_DB := $(LANE)/place.odb
SCU_EARLY_NETLIST := $(SCU)/synth.v

# Lane from RTL through placement, its constraints held in every mode and its blocks and supplies checked, and the top's netlist
ci-flow: $(LANE)/place.odb lane-check-constraints lane-check-floorplan $(SCU)/synth.v

ci-floorplan: lane-check-floorplan

ci-selftest: check-selftest

-include ci.mk
include flow/handoff.mk
include flow/eco.mk flow/spares.mk flow/metal.mk flow/answer.mk
