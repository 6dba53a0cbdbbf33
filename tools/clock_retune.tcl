# The tree is built on estimated wires. On the top's global routes its registers spread
# by about 90 ps, the east side late, so it is evened out once on those routes.
repair_clock_tree -max_skew $::env(CTS_MAX_SKEW)
