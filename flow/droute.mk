# Detailed-route settings

# Bound detailed routing. The router counts its iterations from 0, so an
# end iteration of 1 allows two. On 14 threads run 3 took 43, 75 and 45
# minutes for the first three and left 25,181, 4,698 and 3,860 markers, so
# the third iteration gained 18% of the markers for 45 minutes. The markers
# that remain are reported by the router and by sign-off.
export DETAILED_ROUTE_END_ITERATION = 1
