Siarnaq-CTU
===========

Siarnaq-CTU is the unordered-I/O-aware containment unit of the switch. It owns the fabric tags of four
x16 edge ports, holds posted writes behind earlier unordered-I/O writes, and fences a port whose link
goes down. It is built in ASAP7 at 1.06 GHz as four bank partitions under a crossbar top.

.. toctree::
   :maxdepth: 2

   specification
   interface
   design_review
   integration
