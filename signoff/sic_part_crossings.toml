# ============================================================================
# sic_part_crossings.toml  Partition IR fed at the top's M7 crossings
# ============================================================================

# Same block, files and locked limits as sic_part.toml. The partition's own
# run feeds its M6 pins along their whole length, while the top feeds them
# only through the V6 vias under its M7 straps (10.8 um pitch) and counts
# the partition's current at those vias. Neither run sees the drop along a
# pin between two crossings or beyond the last one, so here the sources are
# those vias. The channels are not a multiple of the strap pitch, so each
# copy has its own crossings: run once for each copy (-D copy=0 to 3).
include = ["signoff/sic_part.toml", "signoff/sic_part_crossings_$copy.toml"]
name    = "sic_part_crossings-$copy"

[vars]
copy = "1"
