# Written constraints stage: end checks
check_run {clocked timed}
