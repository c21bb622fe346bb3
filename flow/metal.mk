# Metal-only fix on the spare layouts of release 1.2: release 1.2.1

METAL := build/metal
METAL_SRC := $(METAL)/src
METAL_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/metal/*.patch))
LANE_METAL_SIGNOFF := build/signoff/lane_metal
SCU_METAL_SIGNOFF := build/signoff/scu_metal

# Copy the released sources and apply release 1.1's patches, then the fix's
$(METAL)/source.stamp: FORCE
	@$(STAMP) $@ "" $(METAL_PATCHES) $(ECO_SOURCES) flow/eco_source.py
$(METAL_SRC)/design.json: $(METAL)/source.stamp
	@$(RUN) metal-source $(METAL)/logs/source.log python3 flow/eco_source.py --out $(METAL_SRC) $(METAL_PATCHES)
.PHONY: metal-source metal-synth
metal-source: $(METAL_SRC)/design.json

# The fix's levels reuse the release's stage rules in folders of their own, on the fixed RTL
METAL_MAKE = $(MAKE) --no-print-directory LANE=$(METAL)/lane SCU=$(METAL)/scu LANE_ROUTED=metal SCU_ROUTED=metal \
  LANE_RTL="$$(echo $(METAL_SRC)/rtl/lib/*.sv $(METAL_SRC)/rtl/lane/*.sv)" \
  SCU_RTL="$$(echo $(METAL_SRC)/rtl/lib/*.sv $(METAL_SRC)/rtl/lane/*.sv $(METAL_SRC)/rtl/top/*.sv)" \
  LANE_SIGNOFF=$(LANE_METAL_SIGNOFF) SCU_SIGNOFF=$(SCU_METAL_SIGNOFF) CHECKS=$(METAL)/checks HANDOFF=$(METAL)/views \
  LANE_FILL_NETS=$(ECO)/lane/fill_nets.txt SCU_FILL_NETS=$(ECO)/scu/fill_nets.txt

metal-synth: metal-source
	@$(METAL_MAKE) $(METAL)/lane/synth.v $(METAL)/scu/synth.v

# Prove the surviving mutants of release 1.2.1 unobservable, from its source copy
.PHONY: metal-mutant-proofs
metal-mutant-proofs: metal-source
	cd $(METAL_SRC) && verif/mutants/run_proofs.sh $(CURDIR)/$(METAL)/mutant-proofs

METAL_STAGE := flow/metal.tcl flow/metal_route.tcl flow/metal_import.tcl flow/eco_netlist.py flow/eco_masters.tcl \
  flow/scan_chains.tcl
METAL_LAYERS := Metal1-Metal5
# TopVia1 to TopMetal2, which a fix never changes
METAL_HELD_LAYERS := 125 126 133 134

# The fix's stage of a level, on a released layout that holds spares
# Usage: $(call metal_stage,ENVIRONMENT,LEVEL_DIR,RELEASE_DIR)
# A round whose routing leaves a marker routes the held nets beside it again in the next. A pass that
# leaves an antenna violation is run again with the net's load buffered first.
define metal_stage
	@rm -f $(2)/metal_antenna_nets.txt
	@for pass in 1 2; do \
	  $(1) RELEASE_DIR=$(3) $(RUN) metal $(2)/logs/metal_$$pass.log $(BACKEND_OPENROAD) flow/metal.tcl || exit 1; \
	  rm -f $(2)/metal_nets_extra.txt; \
	  for round in 1 2 3; do \
	    if $(1) METAL_LAYERS=$(METAL_LAYERS) $(RUN) metal $(2)/logs/metal_route_$$pass$$round.log $(BACKEND_OPENROAD) flow/metal_route.tcl; then break; fi; \
	    if [ $$round -eq 3 ] || [ ! -s $(2)/metal_nets_extra.txt ]; then echo "metal: markers remain after round $$round"; exit 1; fi; \
	    sort -u $(2)/metal_nets.txt $(2)/metal_nets_extra.txt -o $(2)/metal_nets.txt; \
	  done; \
	  $(1) $(RUN) metal $(2)/logs/metal_import_$$pass.log $(BACKEND_OPENROAD) flow/metal_import.tcl || exit 1; \
	  if [ ! -s $(2)/metal_antennas_left.txt ]; then break; fi; \
	  if [ $$pass -eq 2 ]; then echo "metal: antenna violations remain after pass 2"; exit 1; fi; \
	  cp $(2)/metal_antennas_left.txt $(2)/metal_antenna_nets.txt; \
	done
endef

ifeq ($(LANE),$(METAL)/lane)
$(LANE)/metal.stamp: $(LANE)/synth.v FORCE
	@$(STAMP) $@ "$(BACKEND_THREADS)" $< $(SPARES)/lane/final.odb $(SPARES)/lane/views/spares.csv \
	  $(SPARES)/lane/views/chains.txt $(SPARES)/lane/views/scu_lane_slow.spef $(SPARES)/lane/views/scu_lane_fast.spef \
	  $(METAL_STAGE) $(LANE_BACKEND)
$(LANE)/metal.odb: $(LANE)/metal.stamp
	$(call metal_stage,$(LANE_BACKEND_ENV),$(LANE),$(SPARES)/lane)

# The top takes the fixed lane's views; its grid and feed points are the release's
ifeq ($(SCU),$(METAL)/scu)
$(SCU)/metal.stamp: $(SCU)/synth.v $(LANE_VIEWS) FORCE
	@$(STAMP) $@ "$(BACKEND_THREADS)" $< $(SPARES)/scu/final.odb $(SPARES)/scu/views/spares.csv \
	  $(SPARES)/scu/views/chains.txt $(SPARES)/scu/views/keatite_scu_slow.spef $(SPARES)/scu/views/keatite_scu_fast.spef \
	  $(LANE_VIEWS_DIR)/scu_lane.lef $(LANE_VIEWS_DIR)/scu_lane_slow.lib $(LANE_VIEWS_DIR)/scu_lane_fast.lib \
	  $(METAL_STAGE) $(SCU_BACKEND)
$(SCU)/metal.odb: $(SCU)/metal.stamp
	@cp $(SPARES)/scu/power_sources.toml $(SCU)/power_sources.toml
	$(call metal_stage,$(SCU_BACKEND_ENV),$(SCU),$(SPARES)/scu)

# Used and unused spares, and distance of what is left, of each level
.PHONY: metal-spare-check metal-layers
metal-spare-check:
	@status=0; \
	LEVEL_DIR=$(LANE) SPARE_DISTANCE=$(LANE_SPARE_DISTANCE) \
	  $(RUN) spares $(CHECKS)/spares_lane.log $(SPARE_CHECK) || status=1; \
	LEVEL_DIR=$(SCU) SPARE_DISTANCE=$(SCU_SPARE_DISTANCE) \
	  $(RUN) spares $(CHECKS)/spares_scu.log $(SPARE_CHECK) || status=1; \
	exit $$status

# Compare the filled streams with release 1.2's on every layer, and list the layers that changed
metal-layers:
	@status=0; \
	$(RUN) layers $(CHECKS)/layers_lane.log klayout -b -r scripts/layer_xor.py -rd first=$(SPARES)/lane/views/scu_lane.gds \
	  -rd second=$(LANE)/views/scu_lane.gds -rd top_name=scu_lane -rd layers=all -rd "held=$(METAL_HELD_LAYERS)" -rd threads=$(CHECK_THREADS) || status=1; \
	$(RUN) layers $(CHECKS)/layers_scu.log klayout -b -r scripts/layer_xor.py -rd first=$(SPARES)/scu/views/keatite_scu.gds \
	  -rd second=$(SCU)/views/keatite_scu.gds -rd top_name=keatite_scu -rd layers=all -rd "held=$(METAL_HELD_LAYERS)" -rd threads=$(CHECK_THREADS) || status=1; \
	exit $$status

own-checks: metal-spare-check metal-layers

# Pictures of the wiring that the fix changed, with its used spares, against release 1.2
.PHONY: fix-pictures
fix-pictures:
	@$(RUN) picture $(CHECKS)/fix_picture_lane.log klayout -zz -r scripts/fix_picture.py \
	  -rd first=$(SPARES)/lane/views/scu_lane.gds -rd second=$(LANE)/views/scu_lane.gds \
	  -rd inventory=$(LANE)/views/spares.csv -rd png_file=$(CHECKS)/lane-fix.png
	@$(RUN) picture $(CHECKS)/fix_picture_scu.log klayout -zz -r scripts/fix_picture.py \
	  -rd first=$(SPARES)/scu/views/keatite_scu.gds -rd second=$(SCU)/views/keatite_scu.gds \
	  -rd inventory=$(SCU)/views/spares.csv -rd png_file=$(CHECKS)/top-fix.png -rd size=3000
endif

else ifeq ($(LANE),$(RELEASE_LANE))

# Both fixed levels to GDS and views, once release 1.2 is built
.PHONY: metal-backend metal-signoff metal-views
metal-backend: spares-backend metal-source
	@$(METAL_MAKE) backend

# Sign off both fixed configurations whole, then run the own checks, the hand-off drop results, index and checksums on them
metal-signoff: metal-backend
	@status=0; \
	echo "signoff: lane of release 1.2.1"; $(SIGNOFF) run signoff/lane_metal.toml || status=1; \
	echo "signoff: top of release 1.2.1"; $(SIGNOFF) run signoff/scu_metal.toml || status=1; \
	echo "signoff: own checks of release 1.2.1"; $(METAL_MAKE) -k own-checks || status=1; \
	echo "signoff: release 1.2.1 hand-off"; $(METAL_MAKE) views-chains views-ir views-index gds-checksums || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: METAL FAIL, see above"; exit 1; fi; \
	echo "signoff: METAL PASS, both levels and every own check"

metal-views: metal-backend
	@$(METAL_MAKE) views
views: metal-views
endif

# Show that the floorplan check counts a fix's spare flip-flop in its chain: without its scan input it heads a ninth chain
.PHONY: floorplan-chain-selftest
floorplan-chain-selftest:
	scripts/expect_failure.sh $(METAL)/checks/selftest/floorplan_chain.log "chains" \
	  env CONFIG=$(SCU_CONFIG) OUT_DIR=$(METAL)/scu LANE_VIEWS=$(METAL)/lane/views CHECK_STAGE=final \
	  CHECK_EDIT=tests/cases/floorplan_spare_flop_head.tcl $(CHECK_OPENROAD) scripts/check_floorplan.tcl
own-checks-selftest: floorplan-chain-selftest

# Show that the netlist step's proof stops a patch on the spares that is read from too few vectors (about 10 minutes)
# The step retries with each counterexample, and fails once twenty are in.
.PHONY: metal-netlist-selftest
metal-netlist-selftest:
	scripts/expect_failure.sh $(METAL)/checks/selftest/metal_netlist.log "differs" python3 flow/eco_netlist.py \
	  --start $(METAL)/lane/eco/start.v --synth $(METAL)/lane/synth.v --masters $(METAL)/lane/eco/masters.txt \
	  --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --scan-twin sg13g2_dfrbpq_1=sg13g2_sdfrbpq_1 --inserted-port 'scan_out*' --inserted-pin 'u_lane*/scan_in*' \
	  --spares $(SPARES)/lane/views/spares.csv --prefix fix --locations $(METAL)/lane/eco/locations.txt \
	  --vectors 8 --work $(METAL)/checks/selftest/metal_netlist --out $(METAL)/checks/selftest/metal_netlist/edits.tcl \
	  --report $(METAL)/checks/selftest/metal_netlist/report.txt
own-checks-selftest: metal-netlist-selftest

# The stricter antenna check on release 1.2.1's streams
.PHONY: metal-antenna-strict
metal-antenna-strict:
	@$(METAL_MAKE) antenna-strict
