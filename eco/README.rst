Metal-only changes
==================

Releases 1.2 and 1.3 are built from commit ``9be3557``: release 1.2 is its base
layout, and release 1.3 is that base with the ``CTRL.TONE_MASK`` change made in
metal alone on its spare cells. Section Release table of the README gives the
commands that rebuild both from a fresh clone.

From release 2.0 the ``TONE_MASK`` change is part of the RTL, the reference
model, the testbench and the unit benches, and this folder holds no patch.
The metal-only stage itself (``tools/mask.mk`` and the ``mask_*`` hooks in
``flow/hooks``) stays: it applies a change list to the recorded base layout in
metal alone, and the release 2.0 trial change runs through it.
