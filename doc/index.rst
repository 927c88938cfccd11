Redbud-FSS documents
====================

.. toctree::
   :maxdepth: 2

   plan
   interface
   models
   design_review
   integration
