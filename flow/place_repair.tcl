# Setup repair right after the placement's own electrical repair, so that the placed timing
# is read after sizing and Vt choice rather than on the netlist as synthesized. Hold waits for
# the clock tree.
repair_timing_helper -setup
