# ============================================================================
# final_top.tcl  Top final report: resistance of the strap layers
# ============================================================================

# Sourced before the final report (PRE_FINAL_REPORT_TCL). The platform's RC
# table stops at M7, and the top's power straps on M8 and M9 then have no
# resistance, which stops the report's drop analysis (PSM-0021) before the
# GDS is written. M8 and M9 carry no signal wires at the top, so only their
# resistance matters; the capacitance repeats M7's. The flow's own drop
# figure is not the sign-off figure: sign-off analyses the drop itself.
set_layer_rc -layer M8 -resistance 8.4E-03 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9E-03 -capacitance 1.47030E-01
