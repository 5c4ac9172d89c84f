Illkirch-MTT
============

Memory-key translation engine of a 400 Gb/s RDMA NIC with on-demand paging,
one flat ASAP7 block at 1.0 GHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   protocol
   bus_plan
   integration
   design_review
