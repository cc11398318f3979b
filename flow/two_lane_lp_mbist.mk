# ============================================================================
# two_lane_lp_mbist.mk - layout settings of the memory self-test level
# ============================================================================
# These settings add to those of two_lane.mk and two_lane_lp.mk for
# triangulum_two_lane_lp_mbist.

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
PICTURE_PREFIX  := two_lane_lp_mbist_

export PICTURE_PREFIX
