# Layout settings of release 2.4, gated macro clocks
# Included by gated/gated.mk. Release 2.2's settings (spares/config.mk,
# fast/config.mk and compact/config.mk, read unchanged) stand, with these
# added.

# Power grid
GATED_PDN_SCRIPT = gated/pdn.tcl
