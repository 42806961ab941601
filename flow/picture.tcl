# layout picture of a database, drawn by openroad's own renderer without a display
read_db $::env(INPUT)
save_image -resolution 3.5 $::env(OUTPUT)
