..
   ===========================================================================
   index.rst : table of contents of the unit's documents
   ===========================================================================

###########################
Altais-RTU documents
###########################

.. toctree::
   :maxdepth: 2

   plan
   interface
   integration
   releases
   design_review
