# the router stops after 30 rounds. In run J it reached 8 markers, all at two
# spots on M2, by round 25 and kept them to round 50, and its round 51 ran
# for 30 minutes without finishing.
export DETAILED_ROUTE_END_ITERATION = 30
