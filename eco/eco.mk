# REPAIR MARGINS
# On the base layout the flow's own view reads no slew over 0.75 ns, where
# sign-off's slow corner at maximum RC reads up to 0.82 ns, so the ECO
# repairs slew to 20% under the limit. Hold keeps 30 ps over the 60 ps
# uncertainty for the nets that are routed again.
ECO_SLEW_MARGIN = 20
ECO_HOLD_MARGIN = 0.03
# Thread count of the ECO's routing, pinned so that make repeats the
# layout that was signed off (R18 was built at 4 threads).
ECO_NUM_CORES = 4
