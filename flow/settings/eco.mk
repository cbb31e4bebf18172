# ECO and final report settings

# Setup and hold margins, in ps, that the ECO stage repairs to on the routed database,
# and the threshold-voltage swap that it uses. Setup keeps the +16.8 ps that run base
# signed off, which run leaf's margin of 5 ps (+5.3 ps signed off) gave away. The
# sign-off timing of run leaf read hold at FF 2.3 ps below the ECO session's (stall_in
# at -0.02 ps), so hold keeps 5 ps.
export ECO_SETUP_MARGIN = 20
export ECO_HOLD_MARGIN  = 5
export ECO_VT_FROM      = _L
export ECO_VT_TO        = _SL
export ECO_ROUNDS       = 6

# Slew repair: a target in ps below the specification's 320 ps, since the new wires are
# known only after the ECO's route; the buffer; and the most loads that one buffer takes.
export ECO_SLEW_LIMIT  = 300
export ECO_SLEW_BUFFER = BUFx4f_ASAP7_75t_SL
export ECO_SLEW_FANOUT = 16

# V1 corner spacing at cell pins, in nm: the deck's 23 nm between corners at M2 line ends,
# and the blockage around a cell's cut while its conflicting net is routed again, which
# keeps the router's 18 nm from the blockage at 23 nm from the cut
export ECO_CUT_SPACING   = 23
export ECO_CUT_CLEARANCE = 5

# Delay cells for hold, in order of delay, and the rounds that may chain them. The
# platform bars the *xp* cells from the flow, so the ECO frees them for itself.
export ECO_HOLD_CELLS  = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
export ECO_HOLD_ROUNDS = 3

# Attempts that the ECO may make after DRT-1231, the router passes of its detailed route,
# and the routing markers that it may add to those of the routed database
export ECO_ROUTE_ATTEMPTS = 3
export ECO_ROUTE_END_ITERATION = 5
export ECO_NEW_MARKERS    = 0

# The platform gives M8 and M9 no resistance, which stops the final report's own grid
# analysis. The drop is judged by the sign-off run, so the final report skips it.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
