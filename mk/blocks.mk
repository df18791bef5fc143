# blocks of the project: the four-tone qrx and the three-tone qrx3
# BLOCK picks the block that the synthesis, layout, checks and hand-off steps work on. make
# signoff and make checks take both blocks unless BLOCK is given on the command line.

# not BLOCKS, which the flow takes as its list of hardened sub-blocks
QRX_BLOCKS := qrx qrx3
BLOCK ?= qrx

ifeq ($(filter $(BLOCK),$(QRX_BLOCKS)),)
$(error BLOCK = $(BLOCK) is none of $(QRX_BLOCKS))
endif

# qrx keeps the folders of release 2.0, so its records and the metal-only stage find them
ifeq ($(BLOCK),qrx)
TONES        := 4
BLOCK_BUILD  := build
DESIGN_1100  := design.json
DESIGN_1200  := design_1200.json
else
TONES        := 3
BLOCK_BUILD  := build/$(BLOCK)
DESIGN_1100  := design_$(BLOCK).json
DESIGN_1200  := design_$(BLOCK)_1200.json
endif

SYNTH_DIR    := $(BLOCK_BUILD)/synth
CHECK_DIR    := $(BLOCK_BUILD)/checks

# folder names of the per-block runs of sign-off and documents: none for qrx, _qrx3 for qrx3
BLOCK_TAG    := $(if $(filter qrx,$(BLOCK)),,_$(BLOCK))

# the project's scripts read the block from the environment
export QRX_BLOCK := $(BLOCK)
