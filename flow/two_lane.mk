# ============================================================================
# two_lane.mk - layout settings of the two-lane derivative
# ============================================================================
# These settings replace those of config.mk for triangulum_two_lane.
