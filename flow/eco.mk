# Functional ECO on the released layouts: the per-pin fail mask of release 1.1

ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES = $(sort $(shell find rtl tb model verif designs -type f)) design.json
RELEASE_LANE := build/lane
RELEASE_SCU := build/scu
LANE_ECO_SIGNOFF := build/signoff/lane_eco
SCU_ECO_SIGNOFF := build/signoff/scu_eco

.PHONY: eco-source eco-synth eco-lane eco-scu eco-views eco-signoff eco-own-checks

# Copy the released sources and apply the patches
$(ECO)/source.stamp: FORCE
	@$(STAMP) $@ "" $(ECO_PATCHES) $(ECO_SOURCES) flow/eco_source.py
$(ECO_SRC)/design.json: $(ECO)/source.stamp
	@$(RUN) eco-source $(ECO)/logs/source.log python3 flow/eco_source.py --out $(ECO_SRC) $(ECO_PATCHES)
eco-source: $(ECO_SRC)/design.json

# The ECO's levels reuse the release's stage rules in folders of their own, on the patched RTL
# The file lists are read by the shell, since the patched copy does not exist when make reads this file.
ECO_MAKE = $(MAKE) --no-print-directory LANE=$(ECO)/lane SCU=$(ECO)/scu LANE_ROUTED=functional SCU_ROUTED=functional \
  LANE_RTL="$$(echo $(ECO_SRC)/rtl/lib/*.sv $(ECO_SRC)/rtl/lane/*.sv)" \
  SCU_RTL="$$(echo $(ECO_SRC)/rtl/lib/*.sv $(ECO_SRC)/rtl/lane/*.sv $(ECO_SRC)/rtl/top/*.sv)" \
  LANE_SIGNOFF=$(LANE_ECO_SIGNOFF) SCU_SIGNOFF=$(SCU_ECO_SIGNOFF) CHECKS=$(ECO)/checks HANDOFF=$(ECO)/views

eco-synth: eco-source
	@$(ECO_MAKE) $(ECO)/lane/synth.v $(ECO)/scu/synth.v

# Prove the surviving mutants of the patched design unobservable, from the patched copy
.PHONY: eco-mutant-proofs
eco-mutant-proofs: eco-source
	cd $(ECO_SRC) && verif/mutants/run_proofs.sh $(CURDIR)/$(ECO)/mutant-proofs

# Show that the lane16 proof fails on a visible mutant, a mask that resets to 1 in bit 0
.PHONY: eco-mutant-proofs-selftest
eco-mutant-proofs-selftest: eco-source
	cp tests/cases/mutant_lane16_mask_reset.sv $(ECO_SRC)/verif/mutants/selftest_mutant.sv
	cd $(ECO_SRC) && $(CURDIR)/scripts/expect_failure.sh $(CURDIR)/$(ECO)/mutant-proofs-selftest.log "lane16" \
	  env MUTANT_FILE=verif/mutants/selftest_mutant.sv verif/mutants/run_proofs.sh $(CURDIR)/$(ECO)/mutant-proofs-selftest lane16

# Find the lane's patch against the released synthesis, and show that the final proof fails when the
# simulation has too few vectors to tell nets apart, so that nets are taken that compute something else
ECO_CHECK := $(ECO)/check
ECO_CHECK_ARGS = --start $(LANE)/synth.v --synth $(ECO)/lane/synth.v --masters $(ECO_CHECK)/masters.txt \
  --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  --scan-twin sg13g2_dfrbpq_1=sg13g2_sdfrbpq_1 --inserted-port 'scan_out*'
.PHONY: eco-netlist-check eco-netlist-selftest
eco-netlist-check: eco-synth $(LANE)/place.odb
	@MASTERS_DB=$(LANE)/place.odb MASTERS_OUT=$(ECO_CHECK)/masters.txt \
	  $(RUN) masters $(ECO_CHECK)/masters.log openroad -exit -no_init flow/eco_masters.tcl
	@$(RUN) eco-netlist $(ECO_CHECK)/eco_netlist.log python3 flow/eco_netlist.py $(ECO_CHECK_ARGS) \
	  --work $(ECO_CHECK)/proofs --out $(ECO_CHECK)/edits.tcl --report $(ECO_CHECK)/report.txt
eco-netlist-selftest: eco-netlist-check
	@scripts/expect_failure.sh $(ECO_CHECK)/selftest.log "differs" python3 flow/eco_netlist.py $(ECO_CHECK_ARGS) \
	  --vectors 1 --work $(ECO_CHECK)/selftest --out $(ECO_CHECK)/selftest/edits.tcl --report $(ECO_CHECK)/selftest/report.txt

# The ECO stage of each level, on the released final database, in the ECO's own make (LANE and SCU set to its folders)
ifeq ($(LANE),$(ECO)/lane)
ECO_STAGE := flow/eco_functional.tcl flow/eco_netlist.py flow/eco_masters.tcl flow/scan_chains.tcl

$(LANE)/functional.stamp: $(LANE)/synth.v FORCE
	@$(STAMP) $@ "$(BACKEND_THREADS)" $< $(RELEASE_LANE)/final.odb $(RELEASE_LANE)/views/chains.txt \
	  $(RELEASE_LANE)/views/scu_lane_slow.spef $(RELEASE_LANE)/views/scu_lane_fast.spef $(ECO_STAGE) $(LANE_BACKEND)
$(LANE)/functional.odb: $(LANE)/functional.stamp
	@$(LANE_BACKEND_ENV) RELEASE_DIR=$(RELEASE_LANE) $(RUN) eco $(LANE)/logs/functional.log $(BACKEND_OPENROAD) flow/eco_functional.tcl

# The top takes the new lane's timing views; its grid and feed points are the release's
$(SCU)/functional.stamp: $(SCU)/synth.v $(LANE_VIEWS) FORCE
	@$(STAMP) $@ "$(BACKEND_THREADS)" $< $(RELEASE_SCU)/final.odb $(RELEASE_SCU)/views/chains.txt \
	  $(RELEASE_SCU)/views/keatite_scu_slow.spef $(RELEASE_SCU)/views/keatite_scu_fast.spef \
	  $(LANE_VIEWS_DIR)/scu_lane_slow.lib $(LANE_VIEWS_DIR)/scu_lane_fast.lib $(ECO_STAGE) $(SCU_BACKEND)
$(SCU)/functional.odb: $(SCU)/functional.stamp
	@cp $(RELEASE_SCU)/power_sources.toml $(SCU)/power_sources.toml
	@$(SCU_BACKEND_ENV) RELEASE_DIR=$(RELEASE_SCU) $(RUN) eco $(SCU)/logs/functional.log $(BACKEND_OPENROAD) flow/eco_functional.tcl

else ifeq ($(LANE),$(RELEASE_LANE))

# Both levels after the ECO, to GDS and views, once the release is built
eco-lane: eco-source lane-final lane-views scu-final scu-views
	@$(ECO_MAKE) lane-final
eco-backend: eco-source lane-final lane-views scu-final scu-views
	@$(ECO_MAKE) backend

# Sign off both ECO configurations whole, then run the own checks, the hand-off drop results, index and checksums on them
eco-signoff: eco-backend
	@status=0; \
	echo "signoff: lane after the ECO"; $(SIGNOFF) run signoff/lane_eco.toml || status=1; \
	echo "signoff: top after the ECO"; $(SIGNOFF) run signoff/scu_eco.toml || status=1; \
	echo "signoff: own checks after the ECO"; $(ECO_MAKE) -k own-checks || status=1; \
	echo "signoff: ECO hand-off"; $(ECO_MAKE) views-chains views-ir views-index gds-checksums || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: ECO FAIL, see above"; exit 1; fi; \
	echo "signoff: ECO PASS, both levels and every own check"

# Copy the cells that each ECO stage removed into the sign-off configurations, to be reviewed and committed
.PHONY: eco-frozen-lists
eco-frozen-lists:
	cp $(ECO)/lane/frozen_except.toml signoff/lane_eco_removed.toml
	cp $(ECO)/scu/frozen_except.toml signoff/scu_eco_removed.toml

# The ECO's hand-off views
eco-views: eco-backend
	@$(ECO_MAKE) views
views: eco-views
endif
