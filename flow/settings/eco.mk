# ECO and final report settings

# Setup and hold margins, in ps, that the ECO stage repairs to on the routed database
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN  = 5

# The platform gives M8 and M9 no resistance, which stops the final report's own grid
# analysis. The drop is judged by the sign-off run, so the final report skips it.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
