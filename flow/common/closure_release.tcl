# Release the cells held for a closure round's repair

read_db $::env(RELEASE_ODB)

# Clear the flags that carry the hook's property
set block [ord::get_db_block]
set released 0
foreach object [concat [$block getInsts] [$block getNets]] {
  set mark [odb::dbIntProperty_find $object closure_held]
  if {$mark ne "NULL"} {
    $object setDoNotTouch 0
    odb::dbProperty_destroy $mark
    incr released
  }
}
puts "closure_release: $released cells and nets released"

write_db $::env(RELEASE_ODB)
