# Port buffers at their pins

# Move each port's buffer to the core edge beside its pin before legalization.
# A buffer that the placer leaves near the registers puts the wire between it
# and the pin inside the block, so an abutted neighbour sees a load and a slew
# that the block's timing views, characterized with the specified driver and
# load at the pin, do not show.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue

  # Find the buffer that the port alone drives or that alone drives the port
  set buffers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match "BUF*" [[$inst getMaster] getName]]} continue
    if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} { lappend buffers $inst }
    if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} { lappend buffers $inst }
  }
  if {[llength $buffers] != 1 || [llength [$net getITerms]] != 1} continue
  set inst [lindex $buffers 0]
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue

  # Put it on the core edge nearest the pin, centred on the pin
  set box [$bterm getBBox]
  set master [$inst getMaster]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  incr moved
}
puts "Port buffers: $moved moved beside their pins"
