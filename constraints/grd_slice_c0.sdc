# STEPPING C0
# The 1.12 GHz grade: the period of the specification's C0 stepping, with every other
# constraint, budget and uncertainty as the level's own constraints give them.
set clk_period 892
source [file join [file dirname [info script]] grd_slice.sdc]
