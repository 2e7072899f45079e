# ============================================================================
# muntjac_sic.toml  Sign-off configuration of the top level
# ============================================================================

include = ["signoff/muntjac_sic.limits.toml", "signoff/muntjac_sic.bumps.toml"]
design  = "design.json"
patience = 3

[files]
synth = "build/muntjac_sic/synth.v"
odb   = "build/muntjac_sic/6_final.odb"
gds   = "build/muntjac_sic/6_final.gds"

# ----------------------------------------------------------------------------
# Memories and the hardened partition
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/sic_fault_pkg.sv", "tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/sic_fault_pkg.sv", "tb/models/fakeram_256x64.sv"]

[[macro]]
name = "sic_part"
lef  = "build/sic_part/views/sic_part.lef"
gds  = "build/sic_part/6_final.gds"
lib  = { slow = "build/sic_part/views/sic_part_slow.lib", fast = "build/sic_part/views/sic_part_fast.lib", typical = "build/sic_part/views/sic_part_typical.lib" }

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/muntjac_sic.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/muntjac_sic.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/muntjac_sic.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/muntjac_sic.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, top chain segments and lockup latches are inserted after synthesis by the flow"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The feed points of the bump map are generated from the M9 straps
[[rebuilt]]
committed = "signoff/muntjac_sic.bumps.toml"
built     = "build/muntjac_sic/muntjac_sic.bumps.toml"

[[allow]]
what   = "latch"
names  = ["*lockup*"]
reason = "DLLx1 lockup latches of the scan chains at partition-to-top and clock-domain crossings"
