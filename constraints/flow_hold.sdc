# FLOW ONLY: EXTRA HOLD MARGIN ON THE SCAN INPUTS
# Read after flow.sdc by the clock-tree, global-route, detailed-route and ECO stages; sign-off
# never reads it. On the routed database of an earlier run, sign-off read up to 0.099 ns less
# hold slack on the scan-input paths (typical corner) than the flow's own fast-corner figure of
# +0.021 ns, so their hold is repaired against a minimum input delay 0.15 ns below the
# specification's 0. Setup is not changed.
source /opt/signoff/sdc.tcl
set smp_outside [at_mean_arrival clk_smp]
set_input_delay {*}$smp_outside -min -0.15 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
