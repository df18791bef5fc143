Release 1.3 change
==================

Release 1.3 adds ``CTRL.TONE_MASK`` (see the interface chapter, sections
Registers and Where requests meet) as a metal-only change on the release 1.2
layout. The release 1.2 sources in the tree stay as they are, so that make
rebuilds the release 1.2 database from them. The change to the RTL, the
reference model, the testbench and the unit benches is the patch
``tone_mask.patch``, a unified diff for ``patch -p1`` over ``design.json``,
``rtl/``, ``model/``, ``tb/`` and ``tests/``.

``make eco-tree`` copies those sources to ``build/eco/tree``, applies the
patch, and writes ``build/eco/design.json``, the design description of the
copy with its paths from the repository root, because sign-off reads every
path in a design description from there. ``signoff/qrx_mask.toml`` is the
release 1.3 sign-off configuration and reads that description.

.. list-table::
   :header-rows: 1

   * - target
     - what it runs on the patched copy
   * - ``make eco-bench``
     - sign-off's lock, design and bench checks
   * - ``make eco-function``
     - the same with coverage and mutants
   * - ``make eco-units``
     - the unit benches, and the register file and core link bench again at
       ``TONES`` = 3

To change the patch, apply it to a copy, edit there, and write the diff of
the copy against the release 1.2 sources back to ``tone_mask.patch``.
