# Cells of a routed database by threshold flavour, for scripts/targets.py
#   DB=build/signoff/walker/layout/final.odb openroad -exit -no_init -no_splash scripts/targets_cells.tcl

read_db $::env(DB)
set block [ord::get_db_block]

# logic cells only
# Fill, decap and tap cells are placed by the flow for the layout's sake and
# carry no function, so they count on neither side of the share.
array set count {SL 0 L 0 R 0 other 0}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} } {
    continue
  }
  if { [regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour] } {
    incr count($flavour)
  } else {
    incr count(other)
    lappend unknown [$master getName]
  }
}

puts "TOP [$block getName]"
puts "CELLS SLVT $count(SL) LVT $count(L) RVT $count(R) OTHER $count(other) [lsort -unique $unknown]"
