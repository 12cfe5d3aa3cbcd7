# Outline off the stacking grid

# Give the placed database the outline first declared at the freeze, 131.760 x
# 164.700 um, whose height is no whole number of M4 or M6 pitches. The core and
# the cells stay where they are; only the die grows.
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] \
  [expr {[$die xMin] + [ord::microns_to_dbu 131.760]}] [expr {[$die yMin] + [ord::microns_to_dbu 164.700]}]]
set die [$block getDieArea]
puts [format "old_outline: die now %.3f x %.3f um" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]

write_db $::env(BAD_ODB)
