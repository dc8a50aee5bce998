# Supply connections

# Connect the supplies of cells that buffering and repair added since the grid was built
global_connect
