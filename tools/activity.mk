# ============================================================================
# activity.mk - switching activity from the simulator
# ============================================================================
# Kept apart from tools.mk, which every layout stage takes as an input.

# Options that write a gate-level run's activity as SAIF, counted from a
# time in ps. The script fills in {file} and {from_ps}.
GATE_ACTIVITY_ARGS = --activity {file} --activity-from {from_ps}
