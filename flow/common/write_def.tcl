# Placed design as DEF, for the early sign-off run and for pictures
read_db $::env(DATABASE)
write_def $::env(DEF)
