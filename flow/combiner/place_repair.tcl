# Setup repair before legalization. The stock flow repairs setup only after
# the tree, and the write paths into the solver's factor copy are then left
# about 2.7 ns short at placement.
estimate_parasitics -placement
repair_timing_helper -setup
