# STEPPING D0
# The 1.12 GHz grade with gated memory clocks: C0's period, with every other constraint,
# budget and uncertainty as the level's own constraints give them.
set clk_period 892
source [file join [file dirname [info script]] grd_top.sdc]
