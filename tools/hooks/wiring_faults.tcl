# opens, dead ends, rings and joints of the routed wires
proc wiring_faults {} {
  return [check_wiring]
}
