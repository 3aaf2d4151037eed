# STEPPING E1
# E0 respun in metal, timed by E0's constraints.
source [file join [file dirname [info script]] grd_top_e0.sdc]
