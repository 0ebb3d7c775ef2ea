=========
Rewa-EQ
=========

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   chain_map
   bist_map
   design_review
