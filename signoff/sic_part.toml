# ============================================================================
# sic_part.toml  Sign-off configuration of the partition
# ============================================================================

include = "signoff/sic_part.limits.toml"
design  = "designs/sic_part.json"

[files]
synth = "build/sic_part/synth.v"
odb   = "build/sic_part/6_final.odb"
gds   = "build/sic_part/6_final.gds"

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/sic_fault_pkg.sv", "tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/sic_fault_pkg.sv", "tb/models/fakeram_256x64.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sic_part.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sic_part.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/sic_part.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/sic_part.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every partition port is registered at its edge, and the top's strip
# register sits next to it, so each side of the edge gets half the period.
[[timing.port]]
name       = ["*"]
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after synthesis by the flow"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the partition's resets arrive synchronized from the top and its clock gates take scan_en as test enable, so no partition logic reads test_mode; the port stays for the scan interface of the interface specification"
