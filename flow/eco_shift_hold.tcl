# hold in shift mode on the routed wires
# The repair before routing works from placement estimates, which put the
# input ports' wires about 13 ps slower than routed, and ports have a
# minimum delay of zero against scan_clk in this mode.
hold_scan_inputs
repair_hold $::env(ECO_HOLD_MARGIN)
