=========
Askim-DPP
=========

Askim-DPP is an eight-channel pile-up recovery pulse processor in IHP SG13G2. Its
documents are listed below.

.. toctree::
   :maxdepth: 2

   spec
   interface
   integration
   design_review
