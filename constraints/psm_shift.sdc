# shift mode at the 102.4 MHz speed grade. The grades share every other constraint file.
set core_period 9.765625
source [file join [file dirname [info script]] psm_shift_mode.sdc]
