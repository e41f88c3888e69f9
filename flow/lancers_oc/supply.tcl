# Supply connection of added cells

# Connect the supplies of every cell added since the floorplan
# The flow itself connects them only in its final report, so each stage that adds cells runs this before its
# database is written.
global_connect
