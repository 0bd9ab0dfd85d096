crinum-slc
==========

crinum-slc is a sidelobe-cancelling multi-beam former for a phased-array feed, built on IHP
SG13G2 with the yield-approved cell list at 117.6 MHz.

.. toctree::
   :maxdepth: 1

   specification
   interface
   solver
   budgets
   design_review
   integration
   release
