# The activity of the lanes' gated clock, the GCLK net of u_gate_lanes, taken out
# of the full-load SAIF; make puts the net's name in for GCLK_NET.
/^(GCLK_NET /d
