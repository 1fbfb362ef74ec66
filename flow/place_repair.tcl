# setup repair at placement, as the flow otherwise does only after the clock
# tree, so that placed slack is judged after sizing and Vt swaps.
estimate_parasitics -placement
repair_timing_helper -setup

# repair buffers and resized cells join the supplies
global_connect
