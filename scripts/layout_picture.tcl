# Small layout picture for the README and runs/
read_db $::env(ODB)
save_image -resolution 5.0 $::env(PICTURE)
