Egilsay-VRF
===========

Egilsay-VRF is the vector register file and Benes permute network of a
software-radio baseband DSP, in ASAP7 at 1105.92 MHz.

.. toctree::
   :maxdepth: 2

   spec
   interface
   bus_plan
   integration
   design_review
   verification
