Saddleback-DBF
==============

Saddleback-DBF is the deblocking transpose and line-buffer memory system of
one HEVC Main 10 decoder core, built in ASAP7 for 1.1 GHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   model
   model_transpose
   model_spill_fill
   verification
   design_review
   integration
   eco
