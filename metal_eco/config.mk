# Settings of release 2.3, the late mute as a metal-only ECO
# Included by metal_eco/metal.mk. The ECO reads release 2.2's settings
# unchanged and adds only its routing layers.

# Routing of the touched nets
# The ECO's nets stay on M5 and below, so that M6, M7 and their vias keep
# release 2.2's masks where they can.
METAL_ROUTE_TOP_LAYER = M5
