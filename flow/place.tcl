# SUPPLIES OF NEW CELLS
# Port and repair buffers added during placement have open supply pins until they are connected here.
global_connect
