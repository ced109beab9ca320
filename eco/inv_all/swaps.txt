# Flavour swaps of start cells that a timing report names, one per line:
# INSTANCE MASTER, the master of the same footprint. Release 1.2 needs none.
