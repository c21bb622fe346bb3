# Sign-off and the project's own checks

CHECKS := build/checks
CHECK_THREADS := 2
LANE_SIGNOFF := build/signoff/lane
SCU_SIGNOFF := build/signoff/scu
CHECK_OPENROAD := openroad -exit -no_init -threads $(CHECK_THREADS)
CHECK_STA := sta -no_init -no_splash -exit -threads $(CHECK_THREADS)
FLAT_ENV := LANE_OUT=$(LANE_SIGNOFF) SCU_OUT=$(SCU_SIGNOFF) THREADS=$(CHECK_THREADS)
CHECK_CORNERS := slow fast


.PHONY: signoff own-checks own-checks-selftest
.PHONY: flat-timing branch-windows clock-slew hold-buffers scan-shift shift-ir floorplan-final four-state-final
.PHONY: flat-timing-selftest branch-windows-selftest clock-slew-selftest hold-buffers-selftest scan-shift-selftest shift-ir-selftest

# Build both levels to GDS and views, sign each off whole, then run the own checks, and the same after the ECO
# The back end writes the chain definitions on the way. Every step below runs even after a failure, so that one run shows all that is open.
signoff: lane-final lane-views scu-final scu-views
	@status=0; \
	echo "signoff: lane"; $(SIGNOFF) run signoff/lane.toml || status=1; \
	echo "signoff: top"; $(SIGNOFF) run signoff/scu.toml || status=1; \
	echo "signoff: own checks"; $(MAKE) --no-print-directory -k own-checks || status=1; \
	echo "signoff: hand-off drop results, index and GDS checksums"; $(MAKE) --no-print-directory views-ir views-index gds-checksums || status=1; \
	echo "signoff: the fail mask ECO"; $(MAKE) --no-print-directory eco-signoff || status=1; \
	echo "signoff: the spare cells"; $(MAKE) --no-print-directory spares-signoff || status=1; \
	echo "signoff: the metal-only fix"; $(MAKE) --no-print-directory metal-signoff || status=1; \
	echo "signoff: the bridge answer fix"; $(MAKE) --no-print-directory answer-signoff || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: FAIL, see above"; exit 1; fi; \
	echo "signoff: PASS, both levels and every own check, before and after the ECO, with the spares, after the metal-only fix and after the bridge answer fix"

# Own checks on the signed-off layouts, netlists and parasitics
own-checks: flat-timing branch-windows clock-slew hold-buffers scan-shift shift-ir floorplan-final four-state-final
	@echo "own-checks: PASS"

# Show that each own check fails on its bad input
own-checks-selftest: flat-timing-selftest branch-windows-selftest clock-slew-selftest hold-buffers-selftest scan-shift-selftest shift-ir-selftest
	@echo "own-checks-selftest: PASS"

# ---------------------------------------------------------------------------
# Flat timing across the levels

# Time setup and hold of the whole unit in every mode at the slow and fast corners
flat-timing:
	$(FLAT_ENV) scripts/flat_timing.sh $(CHECKS)/flat

flat-timing-selftest:
	scripts/expect_failure.sh $(CHECKS)/selftest/flat_timing.log "setup hold" \
	  env $(FLAT_ENV) MODES=shift CORNERS=fast CHECK_EDIT=tests/cases/flat_timing_uncertainty.sdc \
	  scripts/flat_timing.sh $(CHECKS)/selftest/flat

# Hold each shift branch to its skew, and successive branches to their spacing
branch-windows:
	@status=0; for corner in $(CHECK_CORNERS); do \
	  $(FLAT_ENV) MODE=shift CORNER=$$corner CHECK_OUT=$(CHECKS)/branches/$$corner \
	    $(RUN) branch-windows $(CHECKS)/branches/$$corner.log $(CHECK_STA) scripts/branch_windows.tcl || status=1; \
	done; exit $$status

branch-windows-selftest:
	scripts/expect_failure.sh $(CHECKS)/selftest/branch_windows.log "edges" \
	  env $(FLAT_ENV) MODE=shift CORNER=fast CHECK_OUT=$(CHECKS)/selftest/branches \
	  CHECK_EDIT=tests/cases/branch_windows_late_gate.sdc $(CHECK_STA) scripts/branch_windows.tcl

# Read the slew at every pin of the clock trees in every mode and corner, against the SDC's clock-path limit
SLEW_CORNERS := slow typ fast
clock-slew:
	@status=0; for mode in $(MODES); do for corner in $(SLEW_CORNERS); do \
	  $(FLAT_ENV) MODE=$$mode CORNER=$$corner CHECK_OUT=$(CHECKS)/clock_slew/$${mode}_$$corner \
	    $(RUN) clock-slew $(CHECKS)/clock_slew/$${mode}_$$corner.log $(CHECK_STA) scripts/clock_slew.tcl || status=1; \
	done; done; exit $$status

clock-slew-selftest:
	scripts/expect_failure.sh $(CHECKS)/selftest/clock_slew.log "clk" \
	  env $(FLAT_ENV) MODE=func CORNER=slow CHECK_OUT=$(CHECKS)/selftest/clock_slew \
	  CHECK_EDIT=tests/cases/clock_slew_limit.sdc $(CHECK_STA) scripts/clock_slew.tcl
	scripts/expect_failure.sh $(CHECKS)/selftest/clock_slew_no_limit.log "pclk" \
	  env $(FLAT_ENV) MODE=shift CORNER=fast CHECK_OUT=$(CHECKS)/selftest/clock_slew_no_limit \
	  CHECK_EDIT=tests/cases/clock_slew_no_limit.sdc $(CHECK_STA) scripts/clock_slew.tcl

# ---------------------------------------------------------------------------
# Hold buffers

# Hold the cells that hold repair added under their share of each level's cell area
hold-buffers:
	@status=0; for level in $(LANE) $(SCU); do \
	  CHECK_DB=$$level/final.odb $(RUN) hold-buffers $(CHECKS)/hold_buffers_$$(basename $$level).log \
	    $(CHECK_OPENROAD) scripts/hold_buffers.tcl || status=1; \
	done; exit $$status

hold-buffers-selftest:
	scripts/expect_failure.sh $(CHECKS)/selftest/hold_buffers.log "hold" \
	  env CHECK_DB=$(LANE)/final.odb CHECK_EDIT=tests/cases/hold_buffers_many.tcl $(CHECK_OPENROAD) scripts/hold_buffers.tcl

# ---------------------------------------------------------------------------
# Scan shift and its activity

# Flush, load, capture and unload every unit chain on the signed-off netlists of both levels
SCAN_INPUTS = $(SCU_SIGNOFF)/layout/final.v $(LANE_SIGNOFF)/layout/final.v $(SCU)/views/chains.txt $(LANE)/views/chains.txt
scan-shift:
	scripts/scan_shift.sh $(CHECKS)/scan $(SCAN_INPUTS)

scan-shift-selftest:
	scripts/expect_failure.sh $(CHECKS)/selftest/scan_shift_chain.log "flush" \
	  env SCAN_EDIT=tests/cases/scan_shift_cut_chain.sed scripts/scan_shift.sh $(CHECKS)/selftest/scan_chain $(SCAN_INPUTS)
	scripts/expect_failure.sh $(CHECKS)/selftest/scan_shift_reset.log "RESET_B" \
	  env SCAN_TOP_EDIT=tests/cases/scan_shift_reset_bypass.sed scripts/scan_shift.sh $(CHECKS)/selftest/scan_reset $(SCAN_INPUTS)
	scripts/expect_failure.sh $(CHECKS)/selftest/scan_shift_order.log "order:" \
	  env SCAN_TOP_EDIT=tests/cases/scan_shift_branch_order.sed scripts/scan_shift.sh $(CHECKS)/selftest/scan_order $(SCAN_INPUTS)
	scripts/expect_failure.sh $(CHECKS)/selftest/scan_shift_capture.log "count:" \
	  env SCAN_TOP_EDIT=tests/cases/scan_shift_capture_pulses.sed scripts/scan_shift.sh $(CHECKS)/selftest/scan_capture $(SCAN_INPUTS)
	scripts/expect_failure.sh $(CHECKS)/selftest/scan_shift_switch.log "switch" \
	  env SCAN_TOP_EDIT=tests/cases/scan_shift_switch_core.sed scripts/scan_shift.sh $(CHECKS)/selftest/scan_switch $(SCAN_INPUTS)

# Solve both grids at 1.25 times the shift activity: the lane over its pins, the top from its five taps a rail
IR_ENV = $(FLAT_ENV) LANE_DB=$(LANE)/final.odb SCU_DB=$(SCU)/final.odb POWER_SOURCES=signoff/scu_power.toml
shift-ir:
	$(IR_ENV) scripts/shift_ir.sh $(CHECKS)/shift_ir $(CHECKS)/scan/shift.vcd

shift-ir-selftest:
	scripts/expect_failure.sh $(CHECKS)/selftest/shift_ir.log "share" \
	  env $(IR_ENV) CHECK_EDIT=tests/cases/shift_ir_busy.tcl scripts/shift_ir.sh $(CHECKS)/selftest/shift_ir $(CHECKS)/scan/shift.vcd

# ---------------------------------------------------------------------------
# Floorplan and four-state on the final layouts

# Hold the routed databases to the floorplan targets
floorplan-final:
	@status=0; \
	$(LANE_ENV) CHECK_STAGE=final $(RUN) check $(CHECKS)/floorplan_lane.log $(CHECK_OPENROAD) scripts/check_floorplan.tcl || status=1; \
	$(SCU_ENV) CHECK_STAGE=final $(RUN) check $(CHECKS)/floorplan_scu.log $(CHECK_OPENROAD) scripts/check_floorplan.tcl || status=1; \
	exit $$status

# Check that no control output is unknown after reset, on the signed-off netlists
four-state-final:
	scripts/four_state.sh build/fourstate/final $(SCU_SIGNOFF)/layout/final.v $(LANE_SIGNOFF)/layout/final.v

# ---------------------------------------------------------------------------
# Antennas with diode credit by size, on both filled streams (not part of make signoff)
.PHONY: antenna-strict antenna-strict-selftest
antenna-strict:
	@status=0; \
	$(RUN) antenna-strict $(CHECKS)/antenna_lane.log scripts/antenna_strict.sh $(CHECKS)/antenna/lane \
	  $(LANE)/views/scu_lane.gds scu_lane || status=1; \
	$(RUN) antenna-strict $(CHECKS)/antenna_scu.log scripts/antenna_strict.sh $(CHECKS)/antenna/scu \
	  $(SCU)/views/keatite_scu.gds keatite_scu || status=1; \
	exit $$status

# Show that it fails on a gate with a long wire and no diode
antenna-strict-selftest:
	@mkdir -p build/antenna
	klayout -b -r tests/cases/antenna_long_wire.py -rd out=build/antenna/long_wire.gds
	scripts/expect_failure.sh build/antenna/selftest.log "Ant.b_Metal1" \
	  scripts/antenna_strict.sh build/antenna/long_wire build/antenna/long_wire.gds antenna_long_wire
