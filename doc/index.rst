Kogelberg-XPIC
==============

.. toctree::
   :maxdepth: 2

   specification
   interface
   design_review
   integration
