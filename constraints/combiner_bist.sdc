# Memory BIST runs at the core clock with the functional constraints.
source constraints/combiner_func.sdc
