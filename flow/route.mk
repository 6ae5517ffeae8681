# REPAIR ON ROUTED WIRES
# The SDC written after the tree counts port budgets from the register that
# was nearest the mean clock arrival on placement wires. Routing moves that
# register off the mean (23 ps at SS on L11), so the routed design is timed and
# repaired once more in a session that reads the SDC after extraction, as
# sign-off does. Setup and hold margins are derived in flow/README.rst.
export ROUTE_REPAIR_SETUP_MARGIN = 5
export ROUTE_REPAIR_HOLD_MARGIN = 3
export ROUTE_REPAIR_ROUNDS = 2
