# expect: Failed to generate full power grid
# M5 straps too far apart to cross every macro, which leaves supply pins unconnected
export M5_STRAP_PITCH = 120
