# ============================================================================
# flow.mk  Physical flow targets of the partition and the top
# ============================================================================

FLOW_HOME    ?= /opt/orfs/flow
# Threads are pinned per level, since routing repeats exactly only at a
# fixed count: the partition at 8 (its passes 3 and 4), the top at 12, which
# leaves three cores for the partition's sign-off beside the top's routing.
FLOW_CORES_sic_part    ?= 8
FLOW_CORES_muntjac_sic ?= 12
FLOW_ROOT    := $(CURDIR)

# The platform sets DONT_USE_CELLS itself, so the list is given on the
# command line. DFFHQx4 has no scan twin, and the scan and clock-gate cells
# are placed by the flow's own scripts only.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Synthesis maps without SLVT, which ABC would otherwise take for four cells
# in ten. Repair may still pick SLVT on critical paths, within the 32 % cap.
FLOW_SYNTH_DONT_USE := $(FLOW_DONT_USE) *_ASAP7_75t_SL

# ORFS runs serially (-j1), also under a parallel make of this project: its
# stages read side outputs that its rules do not name (2_floorplan.sdc from
# 2_1_floorplan.sdc), and a clean build under -j 2 stopped at the floorplan
# with no rule for them.
# $(1) level, $(2) dont-use list if not the default
orfs = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk \
	WORK_HOME=$(FLOW_ROOT)/build/$(1) \
	NUM_CORES=$(FLOW_CORES_$(1)) \
	DONT_USE_CELLS='$(if $(2),$(2),$(FLOW_DONT_USE))'

results = $(FLOW_ROOT)/build/$(1)/results/asap7/$(1)/base

# Results are copied out only when their content changed, so that the
# copies keep their dates and the rules that read them stay up to date
# $(1) result, $(2) copy
copy = { cmp -s $(1) $(2) || cp -p $(1) $(2); }

# Later stages must never resynthesize with their own dont-use list, so they
# take the synthesis results as given. The synthesis target renews them.
# $(1) level
after_synth = $(foreach file,clock_period.txt 1_1_yosys_canonicalize.rtlil 1_2_yosys.v 1_2_yosys.sdc \
	1_synth.odb 1_synth.sdc,-o $(call results,$(1))/$(file))

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# ORFS rebuilds by file dates and does not follow its configuration or most
# hooks. Each stage group keeps a hash of its inputs, the matching section of
# config.mk included, and drops its own and every later result when the hash
# changes, so ORFS redoes the work from there.
# $(1) level, $(2) stage group, $(3) config section, $(4) input files,
# $(5) results to drop, $(6) settings given on the command line
define stamp
	@mkdir -p build/$(1)/stamps
	@files="$(4)"; now=$$(cat build/$(1)/stamps/.now); \
	sum=$$( { awk 'ruled && /^# [A-Z]/ { section = $$0 } { ruled = /^# =+$$/ } section == "" || section == "# $(3)"' flow/$(1)/config.mk; \
	           echo '$(6)'; cat $$files; } | sha1sum | cut -c1-40 ); \
	find flow/$(1)/config.mk $$files -maxdepth 0 -newermt @$$now -exec touch -c -d @$$now {} +; \
	if [ "$$sum" != "$$(cat build/$(1)/stamps/$(2) 2>/dev/null)" ]; then \
	  echo "$(1): inputs of $(2) changed, redoing from $(2)"; \
	  rm -f $(addprefix $(call results,$(1))/,$(5)); \
	  echo $$sum > build/$(1)/stamps/$(2); \
	else \
	  touch -c -d @$$now $(addprefix $(call results,$(1))/,$(5)); \
	fi
endef

# A new checkout dates every input after the results, and ORFS would redo
# every stage. Results whose inputs kept their content all take one date,
# that of the first stamp check of the run, so ORFS sees none of them out of
# date, and none newer than another. An input dated after that (in the same
# second, or by a clock ahead) takes that date too, since only its content
# counts.
# $(1) level
define stamp_time
	@mkdir -p build/$(1)/stamps
	@date +%s > build/$(1)/stamps/.now
endef

STAGES_FROM_FILL      := 5_3_* 5_route* 6_*
STAGES_FROM_CTS       := 4_* 5_* 6_*
STAGES_FROM_PLACE     := 3_* $(STAGES_FROM_CTS)
STAGES_FROM_FLOORPLAN := 2_* $(STAGES_FROM_PLACE)
# ORFS keeps the synthesis clock period in clock_period.txt, remade from the
# SDC whenever the SDC is newer, and synthesis follows it
STAGES_FROM_SYNTH     := 1_* clock_period.txt mem*.json $(STAGES_FROM_FLOORPLAN)

CTS_SCRIPTS := flow/scripts/cts_pre.tcl flow/scripts/cts_post.tcl

SCAN_SCRIPTS := flow/scripts/post_floorplan.tcl flow/scripts/scan_swap.tcl flow/scripts/clock_gates.tcl \
                flow/scripts/scan_clock.tcl flow/scripts/scan_stitch.tcl flow/scripts/tie_fanout.tcl

# ORFS merges the GDS again at every call of its final target (its merge
# step has a phony prerequisite), with a new date stamp inside, so that the
# partition's sign-off record no longer matched its GDS. The final targets
# call it only when the routed database is newer than the GDS; the content
# stamps drop both whenever an input changes.

# ============================================================================
# Partition sic_part
# ============================================================================

PART_FLOORPLAN_SCRIPTS := flow/scripts/pins_part.tcl flow/scripts/macros_part.tcl \
                          flow/scripts/tapcell.tcl flow/scripts/pdn_part.tcl $(SCAN_SCRIPTS)
PART_MODES := func shift capture mbist merged

.PHONY: part-synth part-floorplan part-place part-cts part-grt part-route part-final part-gpl part-gpl-check part-check-floorplan part-stamps \
        part-report part-views

part-stamps:
	$(call stamp_time,sic_part)
	$(call stamp,sic_part,synth,Synthesis,constraints/sic_part.sdc $$($(call orfs,sic_part) print-VERILOG_FILES | sed 's/^VERILOG_FILES: //'),$(STAGES_FROM_SYNTH),$(FLOW_SYNTH_DONT_USE))
	$(call stamp,sic_part,floorplan,Floorplan,$(PART_FLOORPLAN_SCRIPTS),$(STAGES_FROM_FLOORPLAN),$(FLOW_DONT_USE))
	$(call stamp,sic_part,place,Placement,$(SCAN_SCRIPTS),$(STAGES_FROM_PLACE))
	$(call stamp,sic_part,cts,Clock tree and routing,$(CTS_SCRIPTS),$(STAGES_FROM_CTS))

part-synth: part-stamps
	$(call orfs,sic_part,$(FLOW_SYNTH_DONT_USE)) synth
	$(call copy,$(call results,sic_part)/1_2_yosys.v,build/sic_part/synth.v)

part-floorplan: part-synth
	$(call orfs,sic_part) $(call after_synth,sic_part) floorplan
	$(call copy,$(call results,sic_part)/2_floorplan.odb,build/sic_part/2_floorplan.odb)

part-gpl: part-floorplan
	$(call orfs,sic_part) $(call after_synth,sic_part) 3_3_place_gp
	$(call copy,$(call results,sic_part)/3_3_place_gp.odb,build/sic_part/3_3_place_gp.odb)

part-place: part-gpl
	$(call orfs,sic_part) $(call after_synth,sic_part) place
	$(call copy,$(call results,sic_part)/3_place.odb,build/sic_part/3_place.odb)
	$(call copy,$(call results,sic_part)/sic_part.chains,build/sic_part/sic_part.chains)

part-cts: part-place
	$(call orfs,sic_part) $(call after_synth,sic_part) cts
	$(call copy,$(call results,sic_part)/4_cts.odb,build/sic_part/4_cts.odb)

part-grt: part-cts
	$(call orfs,sic_part) $(call after_synth,sic_part) $(call results,sic_part)/5_1_grt.odb
	$(call copy,$(call results,sic_part)/5_1_grt.odb,build/sic_part/5_1_grt.odb)

part-route: part-grt
	$(call orfs,sic_part) $(call after_synth,sic_part) $(call results,sic_part)/5_2_route.odb

part-final: part-route
	if [ ! -f $(call results,sic_part)/6_final.gds ] || \
	   [ $(call results,sic_part)/5_2_route.odb -nt $(call results,sic_part)/6_final.gds ]; then \
	  $(call orfs,sic_part) $(call after_synth,sic_part) finish; \
	fi
	for file in 6_final.odb 6_final.gds 6_final.v 6_final.spef 6_final.sdc; do \
	  $(call copy,$(call results,sic_part)/$$file,build/sic_part/$$file) || exit 1; \
	done

# CI: synthesis through global placement, every mode's constraints read from
# the source, then the floorplan and scan targets
part-gpl-check: part-gpl
	for mode in $(PART_MODES); do \
	  $(call orfs,sic_part) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/gpl_check.tcl \
	    ODB_FILE=$(FLOW_ROOT)/build/sic_part/3_3_place_gp.odb SDC_MODE=$$mode \
	    RUN_LOG_NAME_STEM=gpl_check_$$mode || exit 1; \
	done
	$(MAKE) --no-print-directory part-check-floorplan PART_CHECK_ODB=build/sic_part/3_3_place_gp.odb

PART_CHECK_ODB ?= build/sic_part/3_place.odb
part-check-floorplan:
	$(call orfs,sic_part) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl \
	  ODB_FILE=$(abspath $(PART_CHECK_ODB)) RUN_LOG_NAME_STEM=check_floorplan

part-report:
	for mode in func merged; do \
	  $(call orfs,sic_part) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/report_place.tcl \
	    ODB_FILE=$(FLOW_ROOT)/build/sic_part/3_place.odb SDC_MODE=$$mode \
	    RUN_LOG_NAME_STEM=report_place_$$mode $$( [ $$mode = func ] && echo PICTURE=$(FLOW_ROOT)/build/sic_part/sic_part_placed.png ) || exit 1; \
	done

# Views for the top, one session a corner, from the routed partition and
# its extracted parasitics. CI takes them from the placed partition instead,
# for the top's early run. Data inputs carry the cells' transition limit of
# 320 ps (abstract.tcl).
PART_VIEW_SOURCE ?= build/sic_part/6_final.odb
PART_VIEWS := build/sic_part/views
VIEW_INPUT_MAX_TRANSITION := 320

part-views: $(if $(findstring 3_place,$(PART_VIEW_SOURCE)),part-place,part-final)
	$(MAKE) --no-print-directory $(PART_VIEWS)/sic_part.lef

# The views follow a hash of their inputs, which is rewritten only when it
# changes, so that inputs dated anew do not redo them
.PHONY: stamp-force
build/sic_part/stamps/views: stamp-force
	@mkdir -p $(@D)
	@for file in $(PART_VIEW_SOURCE) flow/scripts/abstract.tcl constraints/sic_part.sdc; do \
	  [ -f $$file ] || { echo "sic_part: $$file, an input of the views, is missing"; exit 1; }; \
	done; \
	sum=$$( { echo '$(PART_VIEW_SOURCE) $(VIEW_INPUT_MAX_TRANSITION)'; \
	           cat $(PART_VIEW_SOURCE) flow/scripts/abstract.tcl constraints/sic_part.sdc; } | sha1sum | cut -c1-40 ); \
	[ "$$sum" = "$$(cat $@ 2>/dev/null)" ] || { echo "sic_part: inputs of the views changed"; echo $$sum > $@; }

$(PART_VIEWS)/sic_part.lef: build/sic_part/stamps/views
	for corner in slow fast typical; do \
	  $(call orfs,sic_part) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/abstract.tcl \
	    ODB_FILE=$(abspath $(PART_VIEW_SOURCE)) CORNERS=$$corner SDC_MODE=merged VIEW_INPUT_MAX_TRANSITION=$(VIEW_INPUT_MAX_TRANSITION) \
	    VIEWS_DIR=$(FLOW_ROOT)/$(PART_VIEWS) RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done

# ============================================================================
# Top muntjac_sic
# ============================================================================

TOP_FLOORPLAN_SCRIPTS := flow/scripts/pins_top.tcl flow/scripts/macros_top.tcl \
                         flow/scripts/tapcell.tcl flow/scripts/pdn_top.tcl flow/scripts/pdn_top_ir.tcl $(SCAN_SCRIPTS)
TOP_MODES := func shift capture mbist merged

.PHONY: top-synth top-floorplan top-gpl top-place top-cts top-grt top-route top-final bump-sources top-gpl-check top-check-floorplan top-stamps \
        top-report

top-stamps: part-views
	$(call stamp_time,muntjac_sic)
	$(call stamp,muntjac_sic,synth,Synthesis,constraints/muntjac_sic.sdc $(PART_VIEWS)/sic_part.lef \
	  $(PART_VIEWS)/sic_part_slow.lib $(PART_VIEWS)/sic_part_fast.lib \
	  $$($(call orfs,muntjac_sic) print-VERILOG_FILES | sed 's/^VERILOG_FILES: //'),$(STAGES_FROM_SYNTH),$(FLOW_SYNTH_DONT_USE))
	$(call stamp,muntjac_sic,floorplan,Floorplan,$(TOP_FLOORPLAN_SCRIPTS),$(STAGES_FROM_FLOORPLAN),$(FLOW_DONT_USE))
	$(call stamp,muntjac_sic,place,Placement,$(SCAN_SCRIPTS) flow/scripts/scan_stitch_top.tcl build/sic_part/sic_part.chains,$(STAGES_FROM_PLACE))
	$(call stamp,muntjac_sic,cts,Clock tree and routing,$(CTS_SCRIPTS) flow/scripts/cts_top.tcl flow/scripts/cts_pre_top.tcl flow/scripts/cts_regions.tcl flow/scripts/dpl_reach.tcl flow/scripts/repair_limit.tcl flow/scripts/grt_pre_top.tcl flow/scripts/grt_post_top.tcl flow/scripts/region_means.tcl flow/muntjac_sic/clock_route_offsets.tcl flow/scripts/final_top.tcl $(PART_VIEWS)/sic_part_latency_slow.tcl,$(STAGES_FROM_CTS))
	$(call stamp,muntjac_sic,eco,Route ECO,flow/scripts/eco_route.tcl,$(STAGES_FROM_FILL),$(TOP_ECO))

top-synth: top-stamps
	$(call orfs,muntjac_sic,$(FLOW_SYNTH_DONT_USE)) synth
	$(call copy,$(call results,muntjac_sic)/1_2_yosys.v,build/muntjac_sic/synth.v)

top-floorplan: top-synth
	$(call orfs,muntjac_sic) $(call after_synth,muntjac_sic) floorplan
	$(call copy,$(call results,muntjac_sic)/2_floorplan.odb,build/muntjac_sic/2_floorplan.odb)

top-gpl: top-floorplan
	$(call orfs,muntjac_sic) $(call after_synth,muntjac_sic) 3_3_place_gp
	$(call copy,$(call results,muntjac_sic)/3_3_place_gp.odb,build/muntjac_sic/3_3_place_gp.odb)

top-place: top-gpl
	$(call orfs,muntjac_sic) $(call after_synth,muntjac_sic) place
	$(call copy,$(call results,muntjac_sic)/3_place.odb,build/muntjac_sic/3_place.odb)
	$(call copy,$(call results,muntjac_sic)/muntjac_sic.chains,build/muntjac_sic/muntjac_sic.chains)

top-cts: top-place
	$(call orfs,muntjac_sic) $(call after_synth,muntjac_sic) cts
	$(call copy,$(call results,muntjac_sic)/4_cts.odb,build/muntjac_sic/4_cts.odb)

top-grt: top-cts
	$(call orfs,muntjac_sic) $(call after_synth,muntjac_sic) $(call results,muntjac_sic)/5_1_grt.odb
	$(call copy,$(call results,muntjac_sic)/5_1_grt.odb,build/muntjac_sic/5_1_grt.odb)

top-route: top-grt
	$(call orfs,muntjac_sic) $(call after_synth,muntjac_sic) $(call results,muntjac_sic)/5_2_route.odb

# Setup misses left on the routed parasitics are repaired before fill by
# threshold-voltage swaps alone, which keep the routing legal
# (eco_route.tcl): swaps on paths within ECO_SETUP_MARGIN ps of a miss, at
# most ECO_ROUNDS rounds. Hold under ECO_HOLD_MARGIN ps is repaired by
# swaps to the slower twin where setup has ECO_HOLD_SETUP_GUARD ps of room.
# Paths into a partition are repaired to ECO_PART_SETUP_MARGIN ps, the
# distance measured between their slack through the views and flat. Before
# those, the drivers of nets over ECO_SLEW_TARGET ps of slew take their
# faster twin, 20 ps inside the 320 ps limit. The settings are given here rather than in
# config.mk, under a stamp of their own that redoes fill and finish only.
TOP_ECO := PRE_FILLCELL_TCL=$(FLOW_ROOT)/flow/scripts/eco_route.tcl ECO_SETUP_MARGIN=10 ECO_ROUNDS=20 ECO_HOLD_SETUP_GUARD=40 ECO_HOLD_MARGIN=6 \
	ECO_PART_SETUP_MARGIN=70 ECO_SLEW_TARGET=300

top-final: top-route
	if [ ! -f $(call results,muntjac_sic)/6_final.gds ] || \
	   [ $(call results,muntjac_sic)/5_2_route.odb -nt $(call results,muntjac_sic)/6_final.gds ]; then \
	  $(call orfs,muntjac_sic) $(call after_synth,muntjac_sic) $(TOP_ECO) finish; \
	fi
	for file in 6_final.odb 6_final.gds 6_final.v 6_final.spef 6_final.sdc; do \
	  $(call copy,$(call results,muntjac_sic)/$$file,build/muntjac_sic/$$file) || exit 1; \
	done

# IR feed points of the bump map, read from the top's M9 straps. The
# committed copy in signoff/ is compared with this one by sign-off.
build/muntjac_sic/muntjac_sic.bumps.toml: build/muntjac_sic/2_floorplan.odb flow/scripts/bump_sources.tcl
	$(call orfs,muntjac_sic) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/bump_sources.tcl \
	  ODB_FILE=$(FLOW_ROOT)/build/muntjac_sic/2_floorplan.odb SOURCES_FILE=$(FLOW_ROOT)/$@ \
	  RUN_LOG_NAME_STEM=bump_sources

bump-sources: top-floorplan
	$(MAKE) --no-print-directory build/muntjac_sic/muntjac_sic.bumps.toml

top-gpl-check: top-gpl
	for mode in $(TOP_MODES); do \
	  $(call orfs,muntjac_sic) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/gpl_check.tcl \
	    ODB_FILE=$(FLOW_ROOT)/build/muntjac_sic/3_3_place_gp.odb SDC_MODE=$$mode \
	    RUN_LOG_NAME_STEM=gpl_check_$$mode || exit 1; \
	done
	$(MAKE) --no-print-directory top-check-floorplan TOP_CHECK_ODB=build/muntjac_sic/3_3_place_gp.odb

TOP_CHECK_ODB ?= build/muntjac_sic/3_place.odb
top-check-floorplan:
	$(call orfs,muntjac_sic) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl \
	  ODB_FILE=$(abspath $(TOP_CHECK_ODB)) RUN_LOG_NAME_STEM=check_floorplan

top-report:
	for mode in func merged; do \
	  $(call orfs,muntjac_sic) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/report_place.tcl \
	    ODB_FILE=$(FLOW_ROOT)/build/muntjac_sic/3_place.odb SDC_MODE=$$mode \
	    RUN_LOG_NAME_STEM=report_place_$$mode $$( [ $$mode = func ] && echo PICTURE=$(FLOW_ROOT)/build/muntjac_sic/muntjac_sic_placed.png ) || exit 1; \
	done
