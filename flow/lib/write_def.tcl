# A database written as DEF (DEF_ODB to DEF_OUT), for a check that takes the frozen layout in another form.
read_db $::env(DEF_ODB)
write_def $::env(DEF_OUT)
