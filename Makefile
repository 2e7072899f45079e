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
# Sign-off
# ----------------------------------------------------------------------------

# Both levels from a clean checkout, sign-off of each, then the project's own
# checks of what sign-off does not measure. Every step runs, and the summary
# fails if any did.
SIGNOFF_STEPS := signoff-part signoff-top mbist-power flat-timing clock-report phys-report \
                 chain-check scan-shift-part scan-shift-top reset-xsim
FLAT_FILES    := build/muntjac_sic/6_final.v build/sic_part/6_final.v \
                 build/muntjac_sic/6_final.spef build/sic_part/6_final.spef

.PHONY: signoff signoff-build signoff-steps

signoff: signoff-build
	rm -rf build/signoff/steps
	$(MAKE) --no-print-directory signoff-steps
	bash scripts/signoff_summary.sh $(SIGNOFF_STEPS)

signoff-build: part-views top-final build/muntjac_sic/muntjac_sic.bumps.toml

signoff-steps:
	bash scripts/run_check.sh signoff-part $(SIGNOFF) run $(PART_CFG) -j $(JOBS) --record
	bash scripts/run_check.sh signoff-top $(SIGNOFF) run $(TOP_CFG) -j $(JOBS) --record
	bash scripts/run_check.sh mbist-power bash scripts/mbist_power.sh
	bash scripts/run_check.sh flat-timing env FLAT_DIR=build/flat_timing bash scripts/flat_timing.sh $(FLAT_FILES)
	bash scripts/run_check.sh clock-report bash -c 'status=0; for corner in slow fast; do \
	  FLAT_CORNER=$$corner FLAT_TOP_NETLIST=build/muntjac_sic/6_final.v FLAT_PART_NETLIST=build/sic_part/6_final.v \
	  FLAT_TOP_SPEF=build/muntjac_sic/6_final.spef FLAT_PART_SPEF=build/sic_part/6_final.spef \
	  sta -no_splash -exit scripts/clock_report.tcl || status=1; done; exit $$status'
	bash scripts/run_check.sh phys-report env PHYS_PART_ODB=build/sic_part/6_final.odb \
	  PHYS_TOP_ODB=build/muntjac_sic/6_final.odb openroad -no_splash -exit scripts/phys_report.tcl
	bash scripts/run_check.sh chain-check python3 scripts/chain_check.py \
	  --part build/sic_part/sic_part.chains --top build/muntjac_sic/muntjac_sic.chains
	bash scripts/run_check.sh scan-shift-part bash scripts/scan_shift.sh sic_part \
	  build/sic_part/6_final.v build/sic_part/sic_part.chains
	bash scripts/run_check.sh scan-shift-top bash scripts/scan_shift.sh muntjac_sic \
	  build/muntjac_sic/6_final.v build/sic_part/6_final.v build/muntjac_sic/muntjac_sic.chains \
	  build/sic_part/sic_part.chains
	bash scripts/run_check.sh reset-xsim bash scripts/reset_xsim.sh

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
