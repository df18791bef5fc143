include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# metal-only change on the routed base, in the flow variant mask
# Cell pins stand on M1 and routing starts on M2, as in the base. The change runs from the
# AHB registers in the north-west to the result registers at the east pins. On the release
# 1.2 base, 133 of the 147 nets that it touches already run on M6, and a touched net is routed
# anew, so the change may use M6 too. M7 carries the supply straps and the SoC's reserved
# columns, so every layer from V6 up stays as the base has it.
export QRX_MASK_BOTTOM_LAYER = M2
export QRX_MASK_TOP_LAYER    = M6
