# one tie cell for each constant output
# The repairs take out the buffers of the constant outputs, which then share
# one tie net, and the top's wires to them would be joined through the
# partition. Every such output after the first gets a tie cell and a net of
# its own, placed inside the core beside its pin.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set shared {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      dict lappend shared [$net getName] $port
    }
  }
}
set added 0
dict for {name ports} $shared {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set master [[$iterm getInst] getMaster]
      set output [[$iterm getMTerm] getName]
    }
  }
  foreach port [lrange $ports 1 end] {
    set label [string map {[ _ ] {}} [$port getName]]
    set tie [odb::dbInst_create $block $master tie_$label]
    set box [$port getBBox]
    set x [expr {min([$core xMax] - 2 * $units, max([$core xMin], [$box xMin]))}]
    set y [expr {min([$core yMax] - 2 * $units, max([$core yMin], [$box yMin]))}]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set own [odb::dbNet_create $block tie_${label}_out]
    $port disconnect
    $port connect $own
    [$tie findITerm $output] connect $own
    incr added
  }
}
global_connect
utl::info FLW 190 "$added constant outputs given their own tie cell"
