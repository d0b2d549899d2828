# Write a DEF of a stage's database for pictures

read_db $::env(PICTURE_DB)

# Leave out the filler and decap cells, so that the cells, SRAMs and tiles can be seen
if {[info exists ::env(PICTURE_FILLERS)] && $::env(PICTURE_FILLERS) eq "off"} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "picture: left out $removed filler and decap cells"
}
write_def $::env(PICTURE_DEF)
