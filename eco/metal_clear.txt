# Lost pins whose dead-end old wiring is cleared up to its junction, so that
# the new net can reach the pin. Read by eco/held_route.py cut.
# cell     pin
_113298_   A3
