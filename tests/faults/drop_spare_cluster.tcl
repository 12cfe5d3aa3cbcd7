# Spare cluster removed

# Delete every cell of cluster 14, a middle one, so that part of the rows is
# out of reach of any spare
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set dropped 0
foreach inst [$block getInsts] {
  if {![string match spare_14_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  incr dropped
}
if {!$dropped} { error "drop_spare_cluster: no cell of cluster 14" }
puts "drop_spare_cluster: $dropped cells of cluster 14 deleted"

write_db $::env(BAD_ODB)
