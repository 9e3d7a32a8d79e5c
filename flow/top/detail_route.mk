# Top detailed route and final view settings

# The memories inside the lanes have no layout of their own, so their cells
# stay empty in the lanes' GDS and in the merged one.
export GDS_ALLOW_EMPTY = fake.*
