# Functional ECO on the released layouts: the per-pin fail mask of release 1.1

ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES = $(sort $(shell find rtl tb model designs -type f)) design.json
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
