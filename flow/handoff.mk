# Hand-off: timing by mode, pin tables, unit scan chains, static IR and the index

HANDOFF ?= build/views
HANDOFF_THREADS ?= 2
HANDOFF_OPENROAD := openroad -exit -no_init -threads $(HANDOFF_THREADS)
HANDOFF_CORNERS := slow typ fast
FILL_CORNERS := slow fast

.PHONY: views-chains views-ir views-index chains-selftest timing-summary-selftest gds-checksums gds-checksums-selftest

lane-views: $(LANE)/views/scu_lane.gds $(LANE)/views/timing/summary.txt $(LANE)/views/pin_table.rst
scu-views: $(SCU)/views/keatite_scu.gds $(SCU)/views/timing/summary.txt $(SCU)/views/pin_table.rst
views: views-index
signoff: views-chains
own-checks: fill-timing
own-checks-selftest: chains-selftest timing-summary-selftest gds-checksums-selftest fill-timing-selftest

# ---------------------------------------------------------------------------
# Timing of every mode at sign-off's corners, one corner a session, each extracting the final database afresh

# Usage: $(call timing_results,ENVIRONMENT,LEVEL_DIR)
define timing_results
	@mkdir -p $(2)/views/timing
	@rm -f $(2)/views/timing/results.txt
	@for mode in $(MODES); do for corner in $(HANDOFF_CORNERS); do \
	  $(1) MODE=$$mode CORNER=$$corner TIMING_OUT=$(2)/views/timing THREADS=$(HANDOFF_THREADS) \
	    $(RUN) timing $(2)/logs/timing_$${mode}_$$corner.log $(HANDOFF_OPENROAD) scripts/handoff_timing.tcl || exit 1; \
	  sed -n 's/^timing: RESULT //p' $(2)/logs/timing_$${mode}_$$corner.log >> $(2)/views/timing/results.txt; \
	done; done
	@awk -v expected=$(words $(foreach mode,$(MODES),$(HANDOFF_CORNERS))) -f scripts/timing_summary.awk $(2)/views/timing/results.txt > $(2)/views/timing/summary.txt
	@cat $(2)/views/timing/summary.txt
endef

$(LANE)/views/timing/summary.txt: $(LANE)/views.done scripts/handoff_timing.tcl scripts/timing_summary.awk
	$(call timing_results,$(LANE_ENV) LEVEL=lane,$(LANE))

$(SCU)/views/timing/summary.txt: $(SCU)/views.done $(LANE_VIEWS) scripts/handoff_timing.tcl scripts/timing_summary.awk
	$(call timing_results,$(SCU_ENV) LEVEL=scu,$(SCU))

# Show that the summary fails on results with a repeated session and an unread slack
timing-summary-selftest:
	@scripts/expect_failure.sh $(HANDOFF)/selftest/timing_summary.log "duplicate number results" \
	  awk -v expected=$(words $(foreach mode,$(MODES),$(HANDOFF_CORNERS))) -f scripts/timing_summary.awk tests/cases/timing_results_repeated.txt

# ---------------------------------------------------------------------------
# Timing with the fill extracted

# Usage: $(call fill_timing,ENVIRONMENT,LEVEL,GDS,DESIGN)
# Only the GDS's top cell is taken, so at the top the lanes stand as in the top's own timing, by their Liberty.
FILL_TIMING = $(HANDOFF)/fill_timing
define fill_timing
	@mkdir -p $(FILL_TIMING)/$(2)
	@$(RUN) fill-boxes $(FILL_TIMING)/$(2)/boxes.log klayout -b -r scripts/fill_boxes.py \
	  -rd gds_file=$(3) -rd top_name=$(4) -rd out_file=$(FILL_TIMING)/$(2)/boxes.txt
	@for kind in plain fill; do for corner in $(FILL_CORNERS); do \
	  $(1) CORNER=$$corner THREADS=$(HANDOFF_THREADS) FILL_KIND=$$kind FILL_BOXES=$(FILL_TIMING)/$(2)/boxes.txt \
	    FILL_OUT=$(FILL_TIMING)/$(2) $(RUN) fill-parasitics $(FILL_TIMING)/$(2)/parasitics_$${kind}_$$corner.log \
	    $(HANDOFF_OPENROAD) scripts/fill_parasitics.tcl || exit 1; \
	done; done
	@for kind in plain fill; do for mode in $(MODES); do for corner in $(FILL_CORNERS); do \
	  $(1) MODE=$$mode CORNER=$$corner THREADS=$(HANDOFF_THREADS) TIMING_OUT=$(FILL_TIMING)/$(2)/$$kind \
	    TIMING_SPEF=$(FILL_TIMING)/$(2)/$(4)_$${kind}_$$corner.spef \
	    $(RUN) timing $(FILL_TIMING)/$(2)/timing_$${kind}_$${mode}_$$corner.log $(HANDOFF_OPENROAD) scripts/handoff_timing.tcl || exit 1; \
	  sed -n 's/^timing: RESULT //p' $(FILL_TIMING)/$(2)/timing_$${kind}_$${mode}_$$corner.log >> $(FILL_TIMING)/$$kind.txt; \
	done; done; done
endef

# Time every mode of both levels on their own extraction and on one with the fill as grounded metal
.PHONY: fill-timing fill-timing-selftest
fill-timing: $(LANE)/views/scu_lane.gds $(SCU)/views/keatite_scu.gds
	@rm -f $(FILL_TIMING)/plain.txt $(FILL_TIMING)/fill.txt
	$(call fill_timing,$(LANE_ENV) LEVEL=lane,lane,$(LANE)/views/scu_lane.gds,scu_lane)
	$(call fill_timing,$(SCU_ENV) LEVEL=scu,scu,$(SCU)/views/keatite_scu.gds,keatite_scu)
	@python3 scripts/fill_timing.py --plain $(FILL_TIMING)/plain.txt --fill $(FILL_TIMING)/fill.txt \
	  --expected $(words $(foreach level,lane scu,$(foreach mode,$(MODES),$(FILL_CORNERS)))) \
	  $(foreach corner,$(FILL_CORNERS),--spef lane $(FILL_TIMING)/lane/scu_lane_plain_$(corner).spef $(FILL_TIMING)/lane/scu_lane_fill_$(corner).spef) \
	  $(foreach corner,$(FILL_CORNERS),--spef scu $(FILL_TIMING)/scu/keatite_scu_plain_$(corner).spef $(FILL_TIMING)/scu/keatite_scu_fill_$(corner).spef) \
	  --out $(FILL_TIMING)/summary.txt

# Show that the check fails on the lane filled without its keep-out round the near-critical nets
fill-timing-selftest: FILL_TIMING = $(HANDOFF)/selftest/fill_timing
fill-timing-selftest: $(LANE)/views/scu_lane.gds
	@mkdir -p $(FILL_TIMING)
	@rm -f $(FILL_TIMING)/plain.txt $(FILL_TIMING)/fill.txt
	@: > $(FILL_TIMING)/no_nets.txt
	@$(RUN) fill $(FILL_TIMING)/fill.log klayout -b -r flow/fill.py $(LANE_FILL) \
	  -rd nets=$(FILL_TIMING)/no_nets.txt -rd out_file=$(FILL_TIMING)/scu_lane.gds
	$(call fill_timing,$(LANE_ENV) LEVEL=lane,lane,$(FILL_TIMING)/scu_lane.gds,scu_lane)
	@scripts/expect_failure.sh $(FILL_TIMING)/summary.log "endpoints" \
	  python3 scripts/fill_timing.py --plain $(FILL_TIMING)/plain.txt --fill $(FILL_TIMING)/fill.txt \
	  --expected $(words $(foreach mode,$(MODES),$(FILL_CORNERS))) --out $(FILL_TIMING)/summary.txt

# ---------------------------------------------------------------------------
# Pin tables

$(LANE)/views/pin_table.rst: $(LANE)/final.odb scripts/pin_table.tcl
	@PIN_DB=$< PIN_TABLE=$@ $(RUN) pin-table $(LANE)/logs/pin_table.log $(HANDOFF_OPENROAD) scripts/pin_table.tcl

$(SCU)/views/pin_table.rst: $(SCU)/final.odb scripts/pin_table.tcl
	@PIN_DB=$< PIN_TABLE=$@ $(RUN) pin-table $(SCU)/logs/pin_table.log $(HANDOFF_OPENROAD) scripts/pin_table.tcl

# ---------------------------------------------------------------------------
# Unit scan chains

CHAIN_LEFS = $(KIT_LEF)/sg13g2_stdcell.lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
  $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(LANE_VIEWS_DIR)/scu_lane.lef
CHAIN_NETLISTS = --lane-netlist $(LANE)/views/scu_lane.v --top-chains $(SCU)/views/chains.txt \
  --top-netlist $(SCU)/views/keatite_scu.v $(addprefix --lef ,$(CHAIN_LEFS))

# Join both levels' chain files into unit chains, and hold every segment to the hand-off netlists
views-chains: $(HANDOFF)/chains.json
$(HANDOFF)/chains.json: $(LANE)/views.done $(SCU)/views.done scripts/chain_definitions.py
	@mkdir -p $(HANDOFF)
	@$(RUN) chains $(HANDOFF)/logs/chains.log \
	  python3 scripts/chain_definitions.py --lane-chains $(LANE)/views/chains.txt $(CHAIN_NETLISTS) --out $(HANDOFF)

# Show that the check fails on lane chains with two flops swapped
chains-selftest: $(LANE)/views.done $(SCU)/views.done
	@mkdir -p $(HANDOFF)/selftest
	@sed -f tests/cases/chain_definitions_swapped.sed $(LANE)/views/chains.txt > $(HANDOFF)/selftest/lane_chains.txt
	@scripts/expect_failure.sh $(HANDOFF)/selftest/chains.log "order" \
	  python3 scripts/chain_definitions.py --lane-chains $(HANDOFF)/selftest/lane_chains.txt $(CHAIN_NETLISTS) --out $(HANDOFF)/selftest

# ---------------------------------------------------------------------------
# Checksums of the handed-off GDS

# Write the SHA-256 of each level's filled stream once it equals the file that the level's sign-off read
GDS_CHECKSUMS = --level $(LANE)/views/scu_lane.gds $(LANE_SIGNOFF)/report.json \
  --level $(SCU)/views/keatite_scu.gds $(SCU_SIGNOFF)/report.json
gds-checksums:
	@python3 scripts/gds_checksums.py $(GDS_CHECKSUMS) --out $(HANDOFF)/gds.sha256
	@cat $(HANDOFF)/gds.sha256

# Show that it fails on a lane report with another checksum, and on a report that never read the top's GDS
gds-checksums-selftest:
	@mkdir -p $(HANDOFF)/selftest
	@sed -f tests/cases/gds_checksums_other.sed $(LANE_SIGNOFF)/report.json > $(HANDOFF)/selftest/report.json
	@scripts/expect_failure.sh $(HANDOFF)/selftest/gds_checksums.log "differs unread" \
	  python3 scripts/gds_checksums.py --level $(LANE)/views/scu_lane.gds $(HANDOFF)/selftest/report.json \
	  --level $(SCU)/views/keatite_scu.gds $(LANE_SIGNOFF)/report.json --out $(HANDOFF)/selftest/gds.sha256

# ---------------------------------------------------------------------------
# Static IR and the index

# Collect both workloads at 1.25 times and draw the top's drop maps
# Sign-off's IR check and the shift IR check must have run, so this comes after make signoff.
views-ir:
	@$(RUN) ir $(HANDOFF)/logs/ir.log python3 scripts/handoff_ir.py \
	  --lane-signoff $(LANE_SIGNOFF) --top-signoff $(SCU_SIGNOFF) --shift-ir $(CHECKS)/shift_ir \
	  --def $(SCU)/final.def --lef $(LANE_VIEWS_DIR)/scu_lane.lef --lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
	  --taps $(SCU)/power_sources.toml --out $(HANDOFF)/ir

views-index: lane-views scu-views views-chains views-ir
	@$(RUN) index $(HANDOFF)/logs/index.log python3 scripts/handoff_index.py \
	  --level lane $(LANE) scu_lane --level scu $(SCU) keatite_scu --handoff $(HANDOFF) --out $(HANDOFF)/index.md
