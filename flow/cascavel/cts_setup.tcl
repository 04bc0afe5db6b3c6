# CLOCK WIRES
# The trees are routed on M4 and above, where the resistance is well under
# the platform's default for clock wires, so they are sized for M5.
set_wire_rc -clock -layer M5
