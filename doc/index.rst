.. ============================================================================
.. index.rst      Chimes-TMR documents
.. ============================================================================

=====================
Chimes-TMR documents
=====================

Chimes-TMR is a triple-core fault-tolerant control processor in IHP SG13G2
at 117.5 MHz. Its documents are listed below.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   views
   protocol_models
   design_review
