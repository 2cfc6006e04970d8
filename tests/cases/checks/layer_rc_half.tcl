# Failure case for check-flow-results: the flow's layer values with every wire capacitance
# halved, written by hand from the RC section of the generated technology set-up. The global
# route estimate then falls about 50% under extraction, so the check must fail on capacitance.
proc set_layer_values {} {
  set_layer_rc -layer Metal1 -resistance 8.545760e-03 -capacitance 0.845605e-04
  set_layer_rc -layer Metal2 -resistance 2.535190e-03 -capacitance 0.845605e-04
  set_layer_rc -layer Metal3 -resistance 1.543290e-03 -capacitance 0.914160e-04
  set_layer_rc -layer Metal4 -resistance 6.314240e-04 -capacitance 0.832270e-04
  set_layer_rc -layer Metal5 -resistance 6.840510e-04 -capacitance 0.428716e-04
  set_wire_rc -signal -resistance 2.072590e-03 -capacitance 0.865360e-04
  set_wire_rc -clock -resistance 2.486030e-03 -capacitance 0.724060e-04
}
