# Supply connection of a stage's database

# Connect the supplies of cells that repair and scan added after the grid
read_db $::env(CONNECT_IN)
global_connect
write_db $::env(CONNECT_OUT)
