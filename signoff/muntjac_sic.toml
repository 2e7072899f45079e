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

[[allow]]
what   = "constant_output"
names  = ["out_data[32]", "out_data[74]"]
reason = "bit 0 of the two subcarrier indices of an output beat, 0 for 2m and 1 for 2m + 1 (Interface, section 1.2 Output beat)"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist_ctrl.busy", "u_mbist_ctrl.done", "u_tap.control[0]",
          "u_ring.request", "u_ring.acknowledge_core", "u_seq.cfg_request",
          "u_seq.sample_error_flag", "u_seq.cfg_error_flag", "u_seq.bist_dirty_flag"]
reason = "MBIST start and status between TCK and the core clock; ring transfer request and acknowledge; core status flags into the ring. Each is a level held until the far side answers, taken by a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.held"]
to     = ["u_ring.cfg_data"]
reason = "ring configuration word, held in the ring domain for the whole request and loaded in the core only by the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["g_part[*].u_part.bist_fail", "g_part[*].u_part.bist_fail_addr",
          "u_staging.g_macro[*].u_sram.collar.bist_fail", "u_staging.g_macro[*].u_sram.collar.bist_fail_addr"]
to     = ["u_tap.data"]
reason = "MBIST fail flags and addresses, held from the end of a run, through a core reset, until the next run clears them after DONE has fallen; the TAP captures them only under the synchronized DONE, which a Capture-DR reads at least one tap_tck period after a START write"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func", "mbist"]
reason = "core and ring resets, each taken by two-stage reset synchronizers; the ring reset is also synchronized into the core to hold off a capture until the ring is running"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift", "capture"]
reason = "in test mode the reset synchronizers are bypassed and the tester drives the resets of every register directly from the pins, between shift and capture cycles"

[[crossing]]
scheme = "other"
from   = ["tap_trst_n"]
to     = ["u_tap.control", "u_tap.ir", "u_tap.state", "u_tap.tdo"]
reason = "TRST* clears the TAP asynchronously and works with tap_tck stopped (IEEE 1149.1). Its release needs no synchronizer, because with TMS high the TAP stays in Test-Logic-Reset whatever the first edge samples"
