# HOLD AND SETUP ON THE EXTRACTED WIRES
# Hold is repaired a few ps past zero, for what flat timing at the top loses against the block alone.
# Slew and capacitance are repaired with 20% to spare: in run route-5 the whole-block route after
# the repair lengthened nets that had been within the limit, and 23 pins came out over 320 ps at
# SS (worst 384 ps).
repair_routed $out 0 6 20
