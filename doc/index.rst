===========
Juniata-SRE
===========

Juniata-SRE is a near-memory stream reduction engine for one system-cache
slice, built in ASAP7 for 1.1 GHz.

.. toctree::
   :maxdepth: 2

   spec
   interface
   integration
   design_review
