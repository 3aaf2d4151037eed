# DERIVATIVE F0
# E1's top with the parity report, timed by E1's constraints.
source [file join [file dirname [info script]] grd_top_e1.sdc]
