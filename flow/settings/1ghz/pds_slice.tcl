# OUTLINE
# Release 1.1's slice outline, so that the grade stands where 1.1 stands: the
# core width is fixed rather than taken from the synthesized area, and the
# height, macro places and pins follow from it as in 1.1.
set fixed_core_width 176.04

# PINS
# The lowest M4 track along the pin edge stays empty. A via of another net
# there lands on M5 level with a pin stub, and the top's via onto that pin
# then breaks the M5 spacing.
set pin_edge_keepout {M4 0.108}

# ROUTING
# The grade's denser clock gating leaves more trunk nets with runs below M4
# after the first routes, and eight rounds of rerouting did not clear them.
set trunk_reroute_rounds 16
