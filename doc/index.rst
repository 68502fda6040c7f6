=============
Navelwort-NoC
=============

Navelwort-NoC is a slice of eight multi-tenant virtual-channel mesh routers with
boundary gateways, built in ASAP7 for a 1.0 GHz core clock.

.. toctree::
   :maxdepth: 1

   plan
   interface
   design_review
   integration
