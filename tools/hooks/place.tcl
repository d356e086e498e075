# Placement stage end checks
# Hold and pulse-width limits wait for the clock tree, so the placed stage ends on the legal
# placement, the supplies, clocked registers and constrained endpoints only.
check_run {placement power_grid clocked timed}
