# DERIVATIVE F0
# E1's kernel, laid out anew, timed by E1's constraints.
source [file join [file dirname [info script]] grd_kernel_e1.sdc]
