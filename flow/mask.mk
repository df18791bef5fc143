include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# metal-only change on the routed base, in the flow variant mask
# Cell pins stand on M1 and routing starts on M2, as in the base. The change runs from the
# AHB registers in the north-west to the result registers at the east pins, which M4 and M5
# reach across the die. M6 and M7 carry the clock trunks and the supply straps, and M7 also
# the SoC's reserved columns, so every layer from V5 up stays as the base has it.
export QRX_MASK_BOTTOM_LAYER = M2
export QRX_MASK_TOP_LAYER    = M5
