# the layout tool's own check of opens along each routed wire, which returns the count of faults
GATE_OPEN_CHECK := check_wiring
