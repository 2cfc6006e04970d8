# func mode at the 122.88 MHz speed grade. The grades share every other constraint file.
set core_period 8.138021
source [file join [file dirname [info script]] psm_func_mode.sdc]
