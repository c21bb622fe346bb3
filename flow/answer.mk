# Bridge answer fix on the top of release 1.2.1: release 1.2.2

ANSWER := build/answer
ANSWER_SRC := $(ANSWER)/src
ANSWER_PATCHES := $(METAL_PATCHES) $(sort $(wildcard eco/answer/*.patch))
SCU_ANSWER_SIGNOFF := build/signoff/scu_answer

# Copy the released sources and apply the patches of releases 1.1 and 1.2.1, then the fix's
$(ANSWER)/source.stamp: FORCE
	@$(STAMP) $@ "" $(ANSWER_PATCHES) $(ECO_SOURCES) flow/eco_source.py
$(ANSWER_SRC)/design.json: $(ANSWER)/source.stamp
	@$(RUN) answer-source $(ANSWER)/logs/source.log python3 flow/eco_source.py --out $(ANSWER_SRC) $(ANSWER_PATCHES)
.PHONY: answer-source answer-mutant-proofs
answer-source: $(ANSWER_SRC)/design.json

# Prove the surviving mutants unobservable, from the fix's source copy
answer-mutant-proofs: answer-source
	cd $(ANSWER_SRC) && verif/mutants/run_proofs.sh $(CURDIR)/$(ANSWER)/mutant-proofs

# Only the top is laid out again. It takes release 1.2.1's lane as it is, with the same settings as there,
# so that none of the lane's stages runs again.
ANSWER_MAKE = $(MAKE) --no-print-directory LANE=$(METAL)/lane SCU=$(ANSWER)/scu LANE_ROUTED=metal SCU_ROUTED=metal \
  LANE_RTL="$$(echo $(METAL_SRC)/rtl/lib/*.sv $(METAL_SRC)/rtl/lane/*.sv)" \
  SCU_RTL="$$(echo $(ANSWER_SRC)/rtl/lib/*.sv $(ANSWER_SRC)/rtl/lane/*.sv $(ANSWER_SRC)/rtl/top/*.sv)" \
  LANE_SIGNOFF=$(LANE_METAL_SIGNOFF) SCU_SIGNOFF=$(SCU_ANSWER_SIGNOFF) CHECKS=$(ANSWER)/checks HANDOFF=$(ANSWER)/views \
  LANE_FILL_NETS=$(ECO)/lane/fill_nets.txt SCU_FILL_NETS=$(ECO)/scu/fill_nets.txt LANE_FILL_PARENT=$(METAL)/scu

ifeq ($(SCU),$(ANSWER)/scu)

# The fix's stage on the top of release 1.2.1, whose used spares and their registers it keeps
$(SCU)/metal.stamp: $(SCU)/synth.v $(LANE_VIEWS) FORCE
	@$(STAMP) $@ "$(BACKEND_THREADS)" $< $(METAL)/scu/final.odb $(METAL)/scu/views/spares.csv \
	  $(METAL)/scu/views/chains.txt $(METAL)/scu/reports/eco_netlist.txt \
	  $(LANE_VIEWS_DIR)/scu_lane.lef $(LANE_VIEWS_DIR)/scu_lane_slow.lib $(LANE_VIEWS_DIR)/scu_lane_fast.lib \
	  $(METAL_STAGE) $(SCU_BACKEND)
$(SCU)/metal.odb: $(SCU)/metal.stamp
	@cp $(METAL)/scu/power_sources.toml $(SCU)/power_sources.toml
	$(call metal_stage,$(SCU_BACKEND_ENV),$(SCU),$(METAL)/scu)

# Used and unused spares of the top, and distance of what is left
.PHONY: answer-spare-check answer-layers
answer-spare-check:
	@LEVEL_DIR=$(SCU) SPARE_DISTANCE=$(SCU_SPARE_DISTANCE) $(RUN) spares $(CHECKS)/spares_scu.log $(SPARE_CHECK)

# Compare the top's filled stream with release 1.2.1's on every layer, and list the layers that changed
answer-layers:
	@$(RUN) layers $(CHECKS)/layers_scu.log klayout -b -r scripts/layer_xor.py -rd first=$(METAL)/scu/views/keatite_scu.gds \
	  -rd second=$(SCU)/views/keatite_scu.gds -rd top_name=keatite_scu -rd layers=all -rd "held=$(METAL_HELD_LAYERS)" \
	  -rd threads=$(CHECK_THREADS)

own-checks: answer-spare-check answer-layers

else ifeq ($(LANE),$(RELEASE_LANE))

# The fixed top to GDS and views, once release 1.2.1 is built
.PHONY: answer-backend answer-signoff answer-views
answer-backend: metal-backend answer-source
	@$(ANSWER_MAKE) scu-final scu-views

# Sign off the fixed top whole, then run the own checks, the hand-off drop results, index and checksums on it
answer-signoff: answer-backend
	@status=0; \
	echo "signoff: top of release 1.2.2"; $(SIGNOFF) run signoff/scu_answer.toml || status=1; \
	echo "signoff: own checks of release 1.2.2"; $(ANSWER_MAKE) -k own-checks || status=1; \
	echo "signoff: release 1.2.2 hand-off"; $(ANSWER_MAKE) views-chains views-ir views-index gds-checksums || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: ANSWER FAIL, see above"; exit 1; fi; \
	echo "signoff: ANSWER PASS, the top and every own check"

answer-views: answer-backend
	@$(ANSWER_MAKE) views
views: answer-views
endif
