read_db $::env(ETE_DB)
write_def $::env(ETE_DEF)
