# Timing view stage: end checks
# One corner is read, so the memory and scene messages of the other stages do not arise.
check_run {clocked timed}
