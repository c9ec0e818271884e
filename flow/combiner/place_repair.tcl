# Setup repair before legalization. The stock flow repairs setup only after
# the tree, and the write paths into the solver's factor copy were then left
# about 2.7 ns short at placement.
estimate_parasitics -placement
repair_timing_helper -setup

# The repair's moves left 33 slew violations behind, which the buffering
# pass clears again.
repair_design_helper
