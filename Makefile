# ============================================================================
# Makefile  Muntjac-SIC build, test and sign-off targets
# ============================================================================

SIGNOFF     ?= signoff
JOBS        ?= 8
PART_CFG    := signoff/sic_part.toml
TOP_CFG     := signoff/muntjac_sic.toml
OUT         := build/signoff

.PHONY: all ci ci-function ci-scripts ci-flow ci-early ci-early-runs signoff cases lanes-check part-bench loader-stress reset-xsim check-cases check-bound mutant-proofs scan-en-timing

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
# fails if any did. The partition's steps run beside the top's flow, at
# PART_JOBS threads, once the partition is built.
PART_STEPS    := signoff-part scan-shift-part ir-crossings-part
TOP_STEPS     := signoff-top mbist-power flat-timing clock-report phys-report \
                 chain-check scan-shift-top mbist-netlist reset-xsim crossings-check
SIGNOFF_STEPS := $(PART_STEPS) $(TOP_STEPS)
PART_JOBS     ?= 3
FLAT_FILES    := build/muntjac_sic/6_final.v build/sic_part/6_final.v \
                 build/muntjac_sic/6_final.spef build/sic_part/6_final.spef

.PHONY: signoff signoff-build signoff-steps signoff-part-branch signoff-top-branch

signoff:
	rm -rf build/signoff/steps
	$(MAKE) --no-print-directory part-views
	$(MAKE) --no-print-directory -j 2 signoff-part-branch signoff-top-branch
	bash scripts/signoff_summary.sh $(SIGNOFF_STEPS)

signoff-part-branch:
	$(MAKE) --no-print-directory -j 2 $(addprefix step-,$(PART_STEPS)) JOBS=$(PART_JOBS)

# The bump map is read from the floorplan once the top is built: the two
# must not run side by side, since the floorplan's copy has no rule of its
# own and an empty build has none yet
signoff-top-branch:
	$(MAKE) --no-print-directory top-final
	$(MAKE) --no-print-directory bump-sources
	$(MAKE) --no-print-directory -j 3 $(addprefix step-,$(TOP_STEPS))

signoff-build:
	$(MAKE) --no-print-directory part-views
	$(MAKE) --no-print-directory top-final
	$(MAKE) --no-print-directory bump-sources

signoff-steps: $(addprefix step-,$(SIGNOFF_STEPS))

.PHONY: $(addprefix step-,$(SIGNOFF_STEPS))

step-signoff-part:
	bash scripts/run_check.sh signoff-part $(SIGNOFF) run $(PART_CFG) -j $(JOBS) --record

step-signoff-top:
	bash scripts/run_check.sh signoff-top $(SIGNOFF) run $(TOP_CFG) -j $(JOBS) --record

# The MBIST run's power is compared with the workload's, for the block and
# for each partition, from the sign-off runs of both levels
step-mbist-power: step-signoff-top
	bash scripts/run_check.sh mbist-power bash scripts/mbist_power.sh

# Partition IR drop fed only where the top's M7 straps cross its M6 pins.
# It waits for the partition's sign-off, so that the partition branch keeps
# to PART_JOBS threads beside the top's routing.
step-ir-crossings-part: step-signoff-part
	bash scripts/run_check.sh ir-crossings-part $(SIGNOFF) run signoff/sic_part_crossings.toml --only power,ir -j $(JOBS)

# The partition's feed points at the top's crossings are committed
# (signoff/sic_part_crossings_feed.toml) and compared with those of the top
# just built, whose four copies must be fed alike
step-crossings-check:
	bash scripts/run_check.sh crossings-check bash -c 'rm -rf build/crossings && mkdir -p build/crossings && \
	  CROSSINGS_ODB=build/muntjac_sic/6_final.odb CROSSINGS_DIR=build/crossings \
	  openroad -no_splash -exit scripts/part_crossings.tcl && \
	  if diff <(grep "\"M6\"" signoff/sic_part_crossings_feed.toml) <(grep "\"M6\"" build/crossings/sic_part_crossings_feed.toml) > /dev/null; \
	  then echo "PASS: the four copies are fed alike, at the committed points"; \
	  else echo "FAIL: feed points differ from signoff/sic_part_crossings_feed.toml"; exit 1; fi'

step-flat-timing:
	bash scripts/run_check.sh flat-timing env FLAT_DIR=build/flat_timing bash scripts/flat_timing.sh $(FLAT_FILES)

step-clock-report:
	bash scripts/run_check.sh clock-report bash -c 'status=0; for corner in slow fast; do \
	  FLAT_CORNER=$$corner FLAT_TOP_NETLIST=build/muntjac_sic/6_final.v FLAT_PART_NETLIST=build/sic_part/6_final.v \
	  FLAT_TOP_SPEF=build/muntjac_sic/6_final.spef FLAT_PART_SPEF=build/sic_part/6_final.spef \
	  sta -no_splash -exit scripts/clock_report.tcl || status=1; done; exit $$status'

step-phys-report:
	bash scripts/run_check.sh phys-report env PHYS_PART_ODB=build/sic_part/6_final.odb \
	  PHYS_TOP_ODB=build/muntjac_sic/6_final.odb openroad -no_splash -exit scripts/phys_report.tcl

step-chain-check:
	bash scripts/run_check.sh chain-check python3 scripts/chain_check.py \
	  --part build/sic_part/sic_part.chains --top build/muntjac_sic/muntjac_sic.chains

step-scan-shift-part:
	bash scripts/run_check.sh scan-shift-part bash scripts/scan_shift.sh sic_part \
	  build/sic_part/6_final.v build/sic_part/sic_part.chains

step-scan-shift-top:
	bash scripts/run_check.sh scan-shift-top bash scripts/scan_shift.sh muntjac_sic \
	  build/muntjac_sic/6_final.v build/sic_part/6_final.v build/muntjac_sic/muntjac_sic.chains \
	  build/sic_part/sic_part.chains

step-mbist-netlist:
	bash scripts/run_check.sh mbist-netlist bash scripts/mbist_netlist.sh \
	  build/muntjac_sic/6_final.v build/sic_part/6_final.v

step-reset-xsim:
	bash scripts/run_check.sh reset-xsim bash scripts/reset_xsim.sh

# Rebuild decisions against re-dated and changed inputs, on copies of the
# partition's built stages (scripts/stamp_check.sh)
.PHONY: stamp-check
stamp-check:
	bash scripts/stamp_check.sh part-route

# Scan-enable timing at the pins for the tester (integration notes, section
# 9), read flat at both corners; figures only, no verdict
scan-en-timing:
	@mkdir -p build/scan_en_timing; status=0; for corner in slow fast; do \
	  FLAT_CORNER=$$corner FLAT_TOP_NETLIST=build/muntjac_sic/6_final.v FLAT_PART_NETLIST=build/sic_part/6_final.v \
	  FLAT_TOP_SPEF=build/muntjac_sic/6_final.spef FLAT_PART_SPEF=build/sic_part/6_final.spef \
	  sta -no_splash -exit scripts/scan_en_timing.tcl > build/scan_en_timing/$$corner.log 2>&1 || status=1; \
	  grep -E "^(FIGURE|FAIL|SDC)" build/scan_en_timing/$$corner.log | sed "s/^/$$corner: /"; done; exit $$status

# Layout pictures for the run records (runs/img), drawn from the databases
picture = PICTURE_ODB=$(1) PICTURE=$(2) PICTURE_WIDTH=$(3) PICTURE_HIDE_LAYERS='$(4)' PICTURE_AREA='$(5)' \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_picture.tcl

.PHONY: pictures picture-part picture-top-grt picture-top picture-top-floorplan picture-top-feed
pictures: picture-part picture-top-grt picture-top picture-top-floorplan picture-top-feed

picture-part: build/sic_part/6_final.odb
	$(call picture,$<,runs/img/sic_part_routed.png,220)

picture-top-grt: build/muntjac_sic/5_1_grt.odb
	$(call picture,$<,runs/img/muntjac_sic_grt.png,600)

picture-top: build/muntjac_sic/6_final.odb
	$(call picture,$<,runs/img/muntjac_sic_routed.png,600)

# Partition feed points at the top's crossings, written into signoff/ (fails
# unless the four copies are fed alike)
.PHONY: crossings
crossings: build/muntjac_sic/6_final.odb
	CROSSINGS_ODB=$< CROSSINGS_DIR=signoff CROSSINGS_RUN='$(CROSSINGS_RUN)' \
	  openroad -no_splash -exit scripts/part_crossings.tcl

# The floorplan is drawn with M1 to M3 only: the straps of M4 to M9 cover
# the strips, so that the partitions, the staging memories and the top's
# cells and wiring show
picture-top-floorplan: build/muntjac_sic/6_final.odb
	$(call picture,$<,runs/img/muntjac_sic_floorplan.png,600,M4 M5 M6 M7 M8 M9 V3 V4 V5 V6 V7 V8)

# The partitions' feed, M6 and M7 only, at the west end of g_part[1]: the
# partition's M6 pins and the top's M7 straps over them and in the channel
picture-top-feed: build/muntjac_sic/6_final.odb
	$(call picture,$<,runs/img/muntjac_sic_feed.png,600,M1 M2 M3 M4 M5 M8 M9 V1 V2 V3 V4 V5 V7 V8,150 20 200 60)

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

# Views of the block for the chip team, from the signed-off layouts. The
# flow targets rebuild a level only where its inputs changed. handoff-files
# alone builds the folder from copies (HANDOFF_SOURCE, HANDOFF_DIR) without
# the flow.
HANDOFF := build/handoff

include handoff.mk

.PHONY: handoff

handoff: signoff-build
	rm -rf $(HANDOFF)
	$(MAKE) --no-print-directory -j 3 handoff-files HANDOFF_SOURCE=build HANDOFF_DIR=$(HANDOFF)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Steps of make ci, run side by side as far as the flow allows
CI_STEPS := function-part function-top lanes-check part-bench loader-stress reset-xsim check-cases check-bound mutant-proofs part-gpl part-gpl-check \
            top-synth stamp-check early-part early-top
CI_LOGS  := build/ci

# The signoff runs share JOBS threads. Beside the partition's synthesis and
# placement, the top's function run (mutants) takes three quarters and the
# partition's a quarter. The early runs start after global placement, when
# the function runs have about ended, and take half each. The flow needs
# one thread, three during global placement.
CI_JOBS_TOP   = $(shell expr $(JOBS) \* 3 / 4 \| 1)
CI_JOBS_PART  = $(shell expr $(JOBS) / 4 \| 1)
CI_JOBS_EARLY = $(shell expr $(JOBS) / 2 \| 1)

PART_FUNCTION := lock,design,bench,coverage
TOP_FUNCTION  := lock,design,bench,coverage,mutants

# $(1) step, $(2) command. Each step logs to a file of its own, and a
# failing one prints the end of that log.
ci_step = @mkdir -p $(CI_LOGS); start=$$(date +%s); \
	$(2) > $(CI_LOGS)/$(1).log 2>&1; status=$$?; \
	echo "$$status $$start $$(date +%s)" > $(CI_LOGS)/$(1).status; \
	if [ $$status -ne 0 ]; then \
	  echo "FAIL  $(1) (exit $$status), end of $(CI_LOGS)/$(1).log:"; \
	  tail -n 40 $(CI_LOGS)/$(1).log | sed 's/^/      /'; \
	  exit 1; \
	fi; \
	echo "PASS  $(1) ($$(( $$(date +%s) - start )) s)"

.PHONY: ci-steps $(addprefix ci-,$(CI_STEPS))

# With -k every step runs that does not wait on a failed one, and the table
# marks the steps left out.
ci:
	@rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS); date +%s > $(CI_LOGS)/start
	@status=0; $(MAKE) --no-print-directory -k -j --output-sync=target ci-steps || status=1; \
	begin=$$(cat $(CI_LOGS)/start); failed=0; \
	printf '\n%-16s %-8s %6s %8s\n' step result start seconds; \
	for step in $(CI_STEPS); do \
	  if [ ! -f $(CI_LOGS)/$$step.status ]; then \
	    printf '%-16s %-8s %6s %8s\n' $$step "not run" - -; \
	    failed=$$((failed + 1)); \
	    continue; \
	  fi; \
	  read -r code start end < $(CI_LOGS)/$$step.status; \
	  result=PASS; \
	  if [ $$code -ne 0 ]; then result=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-16s %-8s %6s %8s\n' $$step $$result $$((start - begin)) $$((end - start)); \
	done; \
	if [ $$failed -ne 0 ] || [ $$status -ne 0 ]; then \
	  echo "CI FAIL: $$failed of $(words $(CI_STEPS)) steps failed or did not run, logs in $(CI_LOGS)"; \
	  exit 1; \
	fi; \
	echo "CI PASS: $(words $(CI_STEPS)) steps in $$(( $$(date +%s) - begin )) s"

ci-steps: $(addprefix ci-,$(CI_STEPS))

# Function at both levels
ci-function: ci-function-part ci-function-top

ci-function-part:
	$(call ci_step,function-part,$(SIGNOFF) run $(PART_CFG) --only $(PART_FUNCTION) -j $(CI_JOBS_PART) \
	  --out $(OUT)/ci-part-function)

ci-function-top:
	$(call ci_step,function-top,$(SIGNOFF) run $(TOP_CFG) --only $(TOP_FUNCTION) -j $(CI_JOBS_TOP) \
	  --out $(OUT)/ci-top-function)

# Project scripts
ci-scripts: lanes-check part-bench loader-stress reset-xsim

lanes-check:
	bash scripts/check_lanes.sh

# Partition testbench at LANES 1 and 2, the output checked against the model
part-bench:
	bash tb/part_bench.sh

# Loader write queue under randomized loads and reads at LANES 1 and 2
loader-stress:
	bash scripts/loader_stress.sh

reset-xsim:
	bash scripts/reset_xsim.sh

# Verdicts of project checks on inputs written to pass and to fail, with no
# simulation or sign-off run: the MBIST netlist step's log verdict and the
# MBIST power comparison
check-cases:
	@status=0; log=$$(mktemp); \
	expect() { want=$$1; shift; "$$@" > $$log 2>&1; code=$$?; \
	  if { [ $$want = pass ] && [ $$code -eq 0 ]; } || { [ $$want = fail ] && [ $$code -eq 1 ]; }; then \
	    echo "as expected ($$want, exit $$code): $$*"; \
	  else echo "NOT as expected ($$want, exit $$code): $$*"; tail -5 $$log; status=1; fi; }; \
	expect pass bash scripts/mbist_netlist.sh --verdict tests/cases/mbist_verdict/pass; \
	expect fail bash scripts/mbist_netlist.sh --verdict tests/cases/mbist_verdict/over_limit; \
	expect fail bash scripts/mbist_netlist.sh --verdict tests/cases/mbist_verdict/no_figure; \
	m=tests/cases/mbist_power_high; \
	expect fail bash scripts/mbist_power.sh --no-run $$m/muntjac_sic $$m/muntjac_sic_mbist $$m/sic_part $$m/sic_part_mbist; \
	rm -f $$log; exit $$status

# Clock gate checks bound into the sign-off testbench, run on the design and
# on one mutant. They stay outside sign-off, whose design check refuses a
# testbench that binds inside the design.
check-bound:
	bash scripts/bound_checks.sh

ci-check-cases:
	$(call ci_step,check-cases,$(MAKE) --no-print-directory check-cases)

# Equivalence proofs of surviving mutants. Each broken variant must fail,
# so that a proof is known to be able to fail.
mutant-proofs:
	@mkdir -p build; status=0; for proof in credit holdoff update tag; do \
	  for variant in release broken; do \
	    VARIANT=$$variant bash scripts/$${proof}_mutant_proof.sh > build/$${proof}_$$variant.log 2>&1; code=$$?; \
	    if { [ $$variant = release ] && [ $$code -eq 0 ]; } || { [ $$variant = broken ] && [ $$code -eq 1 ]; }; then \
	      echo "as expected (exit $$code): $$proof $$variant: $$(tail -1 build/$${proof}_$$variant.log)"; \
	    else echo "NOT as expected (exit $$code): $$proof $$variant"; tail -5 build/$${proof}_$$variant.log; status=1; fi; \
	  done; \
	done; exit $$status

ci-mutant-proofs:
	$(call ci_step,mutant-proofs,$(MAKE) --no-print-directory mutant-proofs)

ci-check-bound:
	$(call ci_step,check-bound,bash scripts/bound_checks.sh)

ci-lanes-check:
	$(call ci_step,lanes-check,bash scripts/check_lanes.sh)

ci-part-bench:
	$(call ci_step,part-bench,bash tb/part_bench.sh)

ci-loader-stress:
	$(call ci_step,loader-stress,bash scripts/loader_stress.sh)

ci-reset-xsim:
	$(call ci_step,reset-xsim,bash scripts/reset_xsim.sh)

# Partition flow through global placement. The flow's own make calls run
# one at a time and stop at the first error, as they do outside CI. The -o
# keeps later steps from running part-gpl again, which would copy its
# database anew while the early run reads it.
CI_FLOW_MAKE = $(MAKE) --no-print-directory -j1 -S

ci-flow: ci-part-gpl-check

ci-part-gpl:
	$(call ci_step,part-gpl,$(CI_FLOW_MAKE) part-gpl)

ci-part-gpl-check: ci-part-gpl
	$(call ci_step,part-gpl-check,$(CI_FLOW_MAKE) -o part-gpl part-gpl-check)

# The top is not placed in CI. Its synthesis reads views of the placed
# partition, and its early run takes the synthesized netlist.
ci-top-synth: ci-part-gpl
	$(call ci_step,top-synth,$(CI_FLOW_MAKE) -o part-gpl top-synth \
	  PART_VIEW_SOURCE=build/sic_part/3_place.odb)

# Rebuild decisions of the partition's stages, on copies of what CI built
ci-stamp-check: ci-top-synth
	$(call ci_step,stamp-check,STAMP_VIEW_SOURCE=build/sic_part/3_place.odb bash scripts/stamp_check.sh part-gpl)

# Early runs of both levels
ci-early: ci-early-part ci-early-top

ci-early-runs: ci-early

ci-early-part: ci-part-gpl
	$(call ci_step,early-part,$(SIGNOFF) run $(PART_CFG) --early build/sic_part/3_3_place_gp.odb \
	  -j $(CI_JOBS_EARLY) --out $(OUT)/ci-part-early)

ci-early-top: ci-top-synth
	$(call ci_step,early-top,$(SIGNOFF) run $(TOP_CFG) --early build/muntjac_sic/synth.v \
	  -j $(CI_JOBS_EARLY) --out $(OUT)/ci-top-early)
