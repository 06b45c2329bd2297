read_db $::env(FLE_DB)
write_def $::env(FLE_DEF)
