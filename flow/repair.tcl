# Electrical repair aims under the limits: placement estimates left the
# held-word nets of the walker 32% over the slew limit once routed (run 14),
# and repair on global-route parasitics does not finish (run 22).
set slew_margin 40
set cap_margin 20
