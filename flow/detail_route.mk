# the router stops after 30 rounds. In run J it reached 8 markers, all at two
# spots on M2, by round 25 and kept them to round 50. Its guide-tile rounds
# from round 51 on took over 25 minutes each.
export DETAILED_ROUTE_END_ITERATION = 30
