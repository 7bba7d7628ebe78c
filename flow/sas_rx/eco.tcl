# TIMING ON THE EXTRACTED WIRES
# The misses are reported here; the top is not yet repaired on its routed wires (the ECO route of
# the changed nets is a trial, runs/route10.rst).
foreach corner {SS FF} {
  read_spef -corner $corner $out/route.spef
}
puts "ECO: [expr {[timing_misses] ? "timing misses left for the next pass" : "no timing misses"}]"
