read_db $::env(INPUT)
source $::env(PATCH)
write_db $::env(OUTPUT)
