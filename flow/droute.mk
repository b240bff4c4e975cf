# Detailed-route settings

# The router runs to its own end, up to its 64 iterations. Run 4 bounded it
# at two and left 2,824 markers, so the cause was fixed in placement instead.
