walvis-rch
==========

.. toctree::
   :maxdepth: 2

   plan
   interface
   design_review
