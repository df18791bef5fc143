calistoga-qrx
=============

``qrx`` is a four-tone qubit readout receiver with adaptive matched-kernel
training, in ASAP7 at 1.1 GHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   units
   integration
   integration_qrx3
   design_review
