# ============================================================================
# Makefile  Muntjac-SIC build, test and sign-off targets
# ============================================================================

SIGNOFF     ?= signoff
JOBS        ?= 8
PART_CFG    := signoff/sic_part.toml
TOP_CFG     := signoff/muntjac_sic.toml
OUT         := build/signoff

.PHONY: all ci ci-function ci-scripts ci-flow ci-early ci-early-runs signoff cases lanes-check reset-xsim

all: ci

# ----------------------------------------------------------------------------
# Flow targets of both levels
# ----------------------------------------------------------------------------

-include flow/flow.mk

# ----------------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------------

cases:
	python3 model/gen_cases.py

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: ci-function ci-scripts ci-flow ci-early

ci-function:
	$(SIGNOFF) run $(PART_CFG) --only lock,design,bench,coverage -j $(JOBS) --out $(OUT)/ci-part-function
	$(SIGNOFF) run $(TOP_CFG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out $(OUT)/ci-top-function

ci-scripts: lanes-check reset-xsim

lanes-check:
	bash scripts/check_lanes.sh

reset-xsim:
	bash scripts/reset_xsim.sh

ci-flow: part-gpl-check

# The top is not placed in CI: its early run takes the synthesized netlist,
# which reads views of the placed partition.
ci-early:
	$(MAKE) --no-print-directory ci-early-runs PART_VIEW_SOURCE=build/sic_part/3_place.odb

ci-early-runs: part-gpl top-synth
	$(SIGNOFF) run $(PART_CFG) --early build/sic_part/3_3_place_gp.odb -j $(JOBS) --out $(OUT)/ci-part-early
	$(SIGNOFF) run $(TOP_CFG) --early build/muntjac_sic/synth.v -j $(JOBS) --out $(OUT)/ci-top-early
