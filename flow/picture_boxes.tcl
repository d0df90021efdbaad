# Instance outlines of a stage database, for the layout picture
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set handle [open $::env(PICTURE_BOXES) w]
set die [$block getDieArea]
puts $handle "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDbUnitsPerMicron]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match FILLER* $name]} {
    continue
  } elseif {[string match clkbuf* [$inst getName]]} {
    set kind clock
  } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    set kind [dict get {L lvt R rvt SL slvt} $flavour]
  } else {
    set kind other
  }
  set box [$inst getBBox]
  puts $handle "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $handle
