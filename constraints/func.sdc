# Functional mode

# Select the mode, then read the shared constraints
set ::sdc_mode func
source [file join [file dirname [info script]] common.sdc]
