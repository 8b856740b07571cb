# One stage of the layout as DEF, for pictures, checks and sign-off
read_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
