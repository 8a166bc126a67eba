# Deliberately bad case for the delivered-timing check, applied to copies of
# the delivered constraints of both modes at both corners. Every setup
# uncertainty is dropped, the droop regions' too, since a port delay may
# count from one of their registers, and the ring inputs' hold delay moves
# 0.5 ns early.
# make delivered-timing-bad expects functional setup and the hold of both
# modes to stand apart from sign-off's figures at both corners.
/^set_clock_uncertainty -setup /d
/^set_input_delay 0\.0000 -clock \[get_clocks {ring_clk}\] -min .*\[get_ports {ring_in_/ s/^set_input_delay 0\.0000 /set_input_delay -0.5000 /
