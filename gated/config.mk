# Layout settings of release 2.4, gated macro clocks
# Included by gated/gated.mk. Release 2.2's settings (spares/config.mk,
# fast/config.mk and compact/config.mk, read unchanged) stand, with these
# added.

# Power grid
GATED_PDN_SCRIPT = gated/pdn.tcl

# Sync-input trim
# With the recovery patch the sync inputs' registers sit on an early leaf,
# and two of them missed setup at SS by 1.7 ps with 20.8 ps of FF hold,
# where the nearest hold buffer takes 12 to 17 ps at FF. The trim may take
# buffers off these paths down to 5 ps of FF hold, in place of the flow's
# 10 ps, which the sign-off's 10 ps of hold uncertainty still covers.
GATED_TRIM_HOLD_MARGIN = 5
