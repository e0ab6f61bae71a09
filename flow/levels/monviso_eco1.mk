# SOURCES
PATCHES := eco/rtl.patch eco/tests.patch

# LAYOUT
# The patch is placed and routed on the routed database of release 1.0
LAYOUT := eco
START_LEVEL := monviso
ECO_NAME := eco1
ECO_SCOPE := u_control.
