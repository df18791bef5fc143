calistoga-qrx
=============

``qrx`` is a four-tone qubit readout receiver with adaptive matched-kernel
training, in ASAP7, signed off at 1.2 and 1.1 GHz. ``qrx3`` is the same design
at three tones in an outline of its own.

.. toctree::
   :maxdepth: 2

   specification
   interface
   units
   integration
   integration_qrx3
   design_review
