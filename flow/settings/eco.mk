# ECO and final report settings

# Setup and hold margins, in ps, that the ECO stage repairs to on the routed database,
# and the threshold-voltage swap that it uses
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN  = 0
export ECO_VT_FROM      = _L
export ECO_VT_TO        = _SL
export ECO_ROUNDS       = 6

# The platform gives M8 and M9 no resistance, which stops the final report's own grid
# analysis. The drop is judged by the sign-off run, so the final report skips it.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
