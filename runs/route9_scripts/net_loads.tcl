# Trial script of run route-9 (runs/route9.rst), not in the flow: for each named instance, the
# net on each of its signal outputs with every pin's instance, cell and location (a partition's
# pin at the pin). DB=database INSTS="names" openroad -exit net_loads.tcl
# A name that the database does not hold stops the script.
read_db $::env(DB)
set block [ord::get_db_block]
foreach iname $::env(INSTS) {
  set inst [$block findInst $iname]
  if {$inst eq "NULL"} { error "no instance $iname" }
  foreach it [$inst getITerms] {
    set net [$it getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {![$it isOutputSignal]} continue
    puts "== $iname/[[$it getMTerm] getName] net [$net getName] ([llength [$net getITerms]] iterms, [llength [$net getBTerms]] bterms)"
    foreach l [$net getITerms] {
      set li [$l getInst]
      set b [$li getBBox]
      if {[[$li getMaster] isBlock]} { set b [$l getBBox] }
      puts [format "   %-60s %-8s %s (%.1f,%.1f)" [$li getName] [[$l getMTerm] getName] [[$li getMaster] getName] [expr {[$b xMin]/1000.0}] [expr {[$b yMin]/1000.0}]]
    }
  }
}
