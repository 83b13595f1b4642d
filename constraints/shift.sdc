# Scan shift mode

# Select the mode, then read the shared constraints
set ::sdc_mode shift
source [file join [file dirname [info script]] common.sdc]
