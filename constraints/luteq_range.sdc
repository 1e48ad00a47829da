# functional mode with the neighbours' ranges that flat timing checks, for
# the hold change on the routed top
# The router counts an output about 27 ps worse than sign-off does, so the
# decisions take the flow's 55 ps, which stands for their 80 ps.
array set checked_range {samples 43 decisions 55 config 2 scan 21}
source constraints/luteq_func.sdc
