# STEPPING E1
# The slice is E0's, timed by E0's constraints.
source [file join [file dirname [info script]] grd_slice_e0.sdc]
