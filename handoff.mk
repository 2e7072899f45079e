# ============================================================================
# handoff.mk  Hand-off views of both levels
# ============================================================================

# Included by the Makefile, after flow/flow.mk. HANDOFF_SOURCE holds
# LEVEL/6_final.{odb,spef,gds,v} and LEVEL/LEVEL.chains of each level, and
# sic_part/views with the partition views that the top was built with.
HANDOFF_SOURCE ?= build
HANDOFF_DIR    ?= build/handoff
HANDOFF_LEVELS := muntjac_sic sic_part
HANDOFF_MODES  := func shift capture mbist
HANDOFF_CORNERS := slow typical fast

# Run names of the layouts handed over, as in the run table, and the
# sign-off records that the manifest looks for their GDS in
HANDOFF_RUN_muntjac_sic ?= top-route-18
HANDOFF_RUN_sic_part    ?= part-route-14
HANDOFF_RECORDS         ?= build/signoff/muntjac_sic/report.json build/signoff/sic_part/report.json

# $(1) level: one OpenROAD session through ORFS's run target, its logs kept
# under the hand-off folder
handoff_run = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk \
	WORK_HOME=$(abspath $(HANDOFF_DIR))/work/$(1) \
	NUM_CORES=1 \
	PART_VIEWS=$(abspath $(HANDOFF_SOURCE))/sic_part/views \
	run ODB_FILE=$(abspath $(HANDOFF_SOURCE))/$(1)/6_final.odb

# The top's configuration names no typical libraries, which its typical
# view and the three-corner sessions need
handoff_typical_muntjac_sic = TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(MEMORY_LIBS) $$(PART_VIEWS)/sic_part_typical.lib'
handoff_typical_sic_part    =

HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),\
	$(addprefix $(HANDOFF_DIR)/$(level)/$(level),.gds .v .spef .chains.txt \
	  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _shift_$(corner).lib) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)))

.PHONY: handoff-files tap-map-check

handoff-files: tap-map-check $(HANDOFF_FILES)
	python3 scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --source $(HANDOFF_SOURCE) \
	  --run muntjac_sic=$(HANDOFF_RUN_muntjac_sic) --run sic_part=$(HANDOFF_RUN_sic_part) \
	  --rcx $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  $(addprefix --record ,$(HANDOFF_RECORDS))

# The map must match the RTL, and the check must still fail on the case
# with one wrong instruction code
tap-map-check:
	python3 scripts/tap_map_check.py
	python3 scripts/tap_map_check.py --doc tests/cases/tap_map_bad.rst > /dev/null; \
	  status=$$?; if [ $$status -ne 1 ]; then echo "tap_map_check.py: exit $$status on tests/cases/tap_map_bad.rst, 1 expected"; exit 1; fi

# ----------------------------------------------------------------------------
# Layout, netlist and parasitics
# ----------------------------------------------------------------------------

define handoff_copies
$(HANDOFF_DIR)/$(1)/$(1).gds: $(HANDOFF_SOURCE)/$(1)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).v: $(HANDOFF_SOURCE)/$(1)/6_final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).spef: $(HANDOFF_SOURCE)/$(1)/6_final.spef
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_copies,$(level))))

# ----------------------------------------------------------------------------
# Timing models and abstracts
# ----------------------------------------------------------------------------

# One session a corner. The slow session also writes the LEF and the port
# stub. Data inputs carry the cells' transition limit and outputs the last
# load of their arcs, as in the partition's views for the top (abstract.tcl).
define handoff_views
$(HANDOFF_DIR)/$(1)/$(1)_%.lib: $(HANDOFF_SOURCE)/$(1)/6_final.odb $(HANDOFF_SOURCE)/$(1)/6_final.spef \
	  flow/scripts/abstract.tcl constraints/$(1).sdc
	@mkdir -p $$(@D)
	$$(call handoff_run,$(1)) $$(handoff_typical_$(1)) RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/abstract.tcl \
	  CORNERS=$$* SDC_MODE=func VIEW_INPUT_MAX_TRANSITION=$(VIEW_INPUT_MAX_TRANSITION) \
	  VIEWS_DIR=$$(abspath $$(@D)) RUN_LOG_NAME_STEM=views_$$*
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_views,$(level))))

# Mode func holds scan_en and test_mode at 0, so they get arcs only in a
# view of mode shift. abstract.tcl names its files by level and corner
# alone, so each shift session writes into a folder of its own, and the
# view is renamed with the mode in its file and library names.
# $(1) level, $(2) corner
define handoff_shift_view
$(HANDOFF_DIR)/$(1)/$(1)_shift_$(2).lib: $(HANDOFF_SOURCE)/$(1)/6_final.odb $(HANDOFF_SOURCE)/$(1)/6_final.spef \
	  flow/scripts/abstract.tcl constraints/$(1).sdc
	rm -rf $$(@D)/shift_$(2)
	@mkdir -p $$(@D)/shift_$(2)
	$$(call handoff_run,$(1)) $$(handoff_typical_$(1)) RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/abstract.tcl \
	  CORNERS=$(2) SDC_MODE=shift VIEW_INPUT_MAX_TRANSITION=$(VIEW_INPUT_MAX_TRANSITION) \
	  VIEWS_DIR=$$(abspath $$(@D))/shift_$(2) RUN_LOG_NAME_STEM=views_shift_$(2)
	sed 's/^library ($(1)_$(2))/library ($(1)_shift_$(2))/' $$(@D)/shift_$(2)/$(1)_$(2).lib > $$@.tmp
	grep -q '^library ($(1)_shift_$(2))' $$@.tmp
	mv $$@.tmp $$@
	rm -rf $$(@D)/shift_$(2)
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call handoff_shift_view,$(level),$(corner)))))

# ----------------------------------------------------------------------------
# Constraints of each mode
# ----------------------------------------------------------------------------

# Resolved by write_sdc, because the source reads the sign-off tool's port
# budget helpers, which the chip team does not have. All three corners are
# loaded, so the reference register of each budget is the one nearest the
# mean arrival at every corner.
define handoff_sdc
$(HANDOFF_DIR)/$(1)/$(1)_%.sdc: $(HANDOFF_SOURCE)/$(1)/6_final.odb $(HANDOFF_SOURCE)/$(1)/6_final.spef \
	  scripts/handoff_sdc.tcl constraints/$(1).sdc
	@mkdir -p $$(@D)
	$$(call handoff_run,$(1)) $$(handoff_typical_$(1)) RUN_SCRIPT=$(FLOW_ROOT)/scripts/handoff_sdc.tcl \
	  CORNERS='$(HANDOFF_CORNERS)' HANDOFF_MODE=$$* SDC_OUT=$$(abspath $$@) RUN_LOG_NAME_STEM=sdc_$$*
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_sdc,$(level))))

# ----------------------------------------------------------------------------
# Chain descriptions
# ----------------------------------------------------------------------------

$(HANDOFF_DIR)/sic_part/sic_part.chains.txt: $(HANDOFF_SOURCE)/sic_part/sic_part.chains \
	  scripts/chain_description.py scripts/chain_check.py
	@mkdir -p $(@D)
	python3 scripts/chain_description.py --level sic_part --chains $< --out $@

$(HANDOFF_DIR)/muntjac_sic/muntjac_sic.chains.txt: $(HANDOFF_SOURCE)/muntjac_sic/muntjac_sic.chains \
	  $(HANDOFF_SOURCE)/sic_part/sic_part.chains scripts/chain_description.py scripts/chain_check.py
	@mkdir -p $(@D)
	python3 scripts/chain_description.py --level muntjac_sic --chains $< \
	  --block $(HANDOFF_SOURCE)/sic_part/sic_part.chains --out $@
