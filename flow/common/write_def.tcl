# Write a DEF of a stage's database for pictures

read_db $::env(PICTURE_DB)
write_def $::env(PICTURE_DEF)
