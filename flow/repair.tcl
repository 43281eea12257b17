# Electrical repair aims under the limits: placement estimates left held-word
# nets of the walker 32% over the slew limit once routed (run 14).
set slew_margin 25
set cap_margin 20
