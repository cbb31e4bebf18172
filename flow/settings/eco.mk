# ECO settings

# Setup and hold margins, in ps, that the ECO stage repairs to on the routed database
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN  = 5
