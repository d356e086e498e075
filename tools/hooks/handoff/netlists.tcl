# Netlist stage: end checks
# No constraints are read, so only the placement is checked.
check_run {placement}
