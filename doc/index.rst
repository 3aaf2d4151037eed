Smithsonite-GRD
===============

Smithsonite-GRD is the non-uniform FFT interpolation engine of the MRI and
radio-astronomy reconstruction accelerator, built in ASAP7 for a 1.06 GHz
core clock, and for 1.12 GHz from stepping C0 on.

.. toctree::
   :maxdepth: 1

   plan
   interface
   design_review
   integration
   steppings
   releases
   open
