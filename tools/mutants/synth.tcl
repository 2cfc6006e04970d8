# BOXES
# Boxes with parameters are named by their values, as the reference names them.
if {[info exists ::env(SYNTH_BOXES)] && $::env(SYNTH_BOXES) ne ""} {
  read_rtl -boxes_by_parameters
  foreach unit $::env(SYNTH_BOXES) {
    read_rtl -blackbox $unit
  }
}

source [file join [file dirname [file normalize [info script]]] .. synth.tcl]
