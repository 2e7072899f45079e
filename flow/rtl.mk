# ============================================================================
# rtl.mk  RTL files of the partition and the top
# ============================================================================

# The package comes first, since the readers take the files in order
SHARED_RTL_NAMES = sic_pkg sic_sram_256x64 sic_bist_collar sic_clock_gate sic_sync
PART_RTL_NAMES   = $(SHARED_RTL_NAMES) sic_part sic_loader sic_pass_ctrl sic_coef_ctrl \
                   sic_datapath sic_lane sic_cmul sic_booth sic_csa_tree sic_adder sic_slicer \
                   sic_update sic_sram_256x128
TOP_RTL_NAMES    = $(SHARED_RTL_NAMES) muntjac_sic sic_reset_sync sic_ring sic_tap \
                   sic_mbist_ctrl sic_dist sic_staging sic_seq sic_merge
