source constraints/hagg_shift.sdc
