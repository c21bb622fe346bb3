# Continuous integration and sign-off targets

SIGNOFF ?= signoff
CI_OUT := build/ci

.PHONY: ci ci-function ci-early ci-selftest

# Run what every landing must pass, one step at a time, and count the steps that passed
CI_STEPS ?= ci-function ci-eco-function ci-metal-function ci-answer-function ci-flow ci-early ci-floorplan ci-selftest four-state \
  four-state-selftest mutant-proofs mutant-proofs-selftest eco-mutant-proofs eco-mutant-proofs-selftest metal-mutant-proofs \
  answer-mutant-proofs eco-netlist-selftest antenna-strict-selftest ci-count-selftest
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "CI: step $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "CI: FAIL step $$step"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed, of $(words $(CI_STEPS)) steps"; \
	test $$failed -eq 0 && test $$passed -eq $(words $(CI_STEPS))

# Show that the count fails when a step fails
.PHONY: ci-count-selftest ci-failing-step
ci-count-selftest:
	@scripts/expect_failure.sh $(CI_OUT)/count-selftest.log "step" \
	  $(MAKE) --no-print-directory ci CI_STEPS="four-state-selftest ci-failing-step"
	@grep -q "^ci: 1 passed, 1 failed, of 2 steps" $(CI_OUT)/count-selftest.log

ci-failing-step:
	@echo "ci-failing-step: exits 1 on purpose"; exit 1

# Check the lock, the design descriptions, the bench, coverage and mutants of both levels
ci-function:
	@echo "CI: lock, design, bench, coverage and mutants at the lane level"
	$(SIGNOFF) run signoff/lane.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/lane-function
	@echo "CI: lock, design, bench, coverage and mutants at the top level"
	$(SIGNOFF) run signoff/scu.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/scu-function

# The same on the design with the ECO's patches applied
.PHONY: ci-eco-function
ci-eco-function: eco-source
	@echo "CI: lock, design, bench, coverage and mutants at the lane level, after the ECO"
	$(SIGNOFF) run signoff/lane_eco.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/lane-eco-function
	@echo "CI: lock, design, bench, coverage and mutants at the top level, after the ECO"
	$(SIGNOFF) run signoff/scu_eco.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/scu-eco-function

# The same on the design of release 1.2.1, the metal-only fix
.PHONY: ci-metal-function
ci-metal-function: metal-source
	@echo "CI: lock, design, bench, coverage and mutants at the lane level, release 1.2.1"
	$(SIGNOFF) run signoff/lane_metal.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/lane-metal-function
	@echo "CI: lock, design, bench, coverage and mutants at the top level, release 1.2.1"
	$(SIGNOFF) run signoff/scu_metal.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/scu-metal-function

# The same on the top of release 1.2.2, the bridge answer fix
.PHONY: ci-answer-function
ci-answer-function: answer-source
	@echo "CI: lock, design, bench, coverage and mutants at the top level, release 1.2.2"
	$(SIGNOFF) run signoff/scu_answer.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/scu-answer-function

# Hold the constraints of both levels to the limits before routing
ci-early: ci-flow
	@echo "CI: early constraint checks"
	$(SIGNOFF) run signoff/lane.toml --early $(LANE_EARLY_DB) --out $(CI_OUT)/lane-early
	$(SIGNOFF) run signoff/scu.toml --early $(SCU_EARLY_NETLIST) --out $(CI_OUT)/scu-early

.PHONY: four-state four-state-netlist four-state-selftest
DESIGN_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# Check that no control output is unknown after reset, on the RTL
four-state:
	scripts/four_state.sh build/fourstate/rtl $(DESIGN_FILES)

# Same on the synthesized netlists of both levels
four-state-netlist: $(SCU)/synth.v $(LANE)/synth.v
	scripts/four_state.sh build/fourstate/synth $(SCU)/synth.v $(LANE)/synth.v

# Show that the four-state check fails on a top with an unreset output flop
four-state-selftest:
	scripts/expect_failure.sh build/fourstate/selftest.log "unknown" \
	  scripts/four_state.sh build/fourstate/bad tests/cases/four_state_unreset.v


# Back end and own sign-off scripts
-include flow/backend.mk
-include flow/checks.mk

.PHONY: mutant-proofs mutant-proofs-selftest

# Prove the surviving mutants unobservable at the ports of their blocks
mutant-proofs:
	verif/mutants/run_proofs.sh build/mutant-proofs

# Show that a proof fails on a mutant that can be seen
mutant-proofs-selftest:
	scripts/expect_failure.sh build/mutant-proofs-selftest.log "scu23" \
	  env MUTANT_FILE=tests/cases/mutant_strobe_never_reset.sv verif/mutants/run_proofs.sh build/mutant-proofs-selftest scu23

