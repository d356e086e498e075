# Settings of the metal-only ECO

set ECO_START_DB [expr {[info exists ::env(ECO_START_DB)] ? $::env(ECO_START_DB) : "build/irc_top/7_eco.odb"}]
set ECO_MAPPING [expr {[info exists ::env(ECO_MAPPING)] ? $::env(ECO_MAPPING) : "eco/spares.tsv"}]

# Layers of the new wires
# The masks from V5 up and below V1 stay those of the base revision, so the changed nets are
# routed on M2 to M5 and their vias on V1 to V4.
set ECO_BOTTOM_LEVEL 2
set ECO_TOP_LEVEL 5

# Route
set ECO_ROUTE_ITERATIONS 30
set ECO_SPACING_FACTOR 2
set ECO_SPACED_LAYERS M4:M5
set ECO_UNSPACED_BELOW M1:M3
set ECO_UNSPACED_ABOVE M6:Pad

# Clock spacing blockages within this reach of a changed net's cells, in um
set ECO_BLOCKAGE_REACH 10.0

# Least distance of a new wire from a clock wire, in um
set ECO_CLOCK_KEEPOUT 0.15

# Mend rounds, and the half width of the spot blocked around a violation, in um
set ECO_MEND_ROUNDS 3
set ECO_MEND_SPOT 1.5
