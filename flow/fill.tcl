# Row fill before detailed routing

# Fill every row
# Decap cells placed after routing can break spacing to the wires, so the rows
# are filled first and the router routes around them.
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
