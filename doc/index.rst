Briarwood-ADCCAL
================

Briarwood-ADCCAL is the background calibration engine of one receive lane of a USB4 v2 retimer. It trims the offset, gain
and sampling skew of the lane's 64-slice time-interleaved ADC while traffic runs. It is built in ASAP7 at 1.125 GHz as
eight hardened statistics tiles and a top that holds seven SRAM macros.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
