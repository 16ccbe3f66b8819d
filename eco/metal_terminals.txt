# Nets whose branches end on old segments of the given layers only. Read by
# eco/held_route.py hold.
# net       layers
_000643_    M2
