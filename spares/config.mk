# Layout settings of release 2.2, spare cells and decap
# Included by spares/spares.mk. Release 2.1's settings (fast/config.mk and
# compact/config.mk, read unchanged) stand, with these added.

# Spare islands
# The plan is derived from the floorplan by spares/island_plan.py.
SPARES_ISLAND_PLAN = spares/island_plan.py

# Decap
# Share of every gap of free sites kept for the routed-database ECO, the
# shortest gap that gets decap (sites), and the clearance kept free at the
# SRAMs' pin edges (um)
SPARES_DECAP_RESERVE = 0.35
SPARES_DECAP_MIN_GAP = 12
SPARES_DECAP_MACRO_CLEARANCE = 2.0
