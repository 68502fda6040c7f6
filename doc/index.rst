=============
Navelwort-NoC
=============

Navelwort-NoC is a slice of eight multi-tenant virtual-channel mesh routers with
boundary gateways, built in ASAP7 for a 1.0 GHz core clock.

It is described in five documents.

* The Navelwort-NoC slice specification gives the structure, floorplan, clocking,
  budgets and verification.
* The Navelwort-NoC interface specification gives everything seen at the ports and
  registers.
* The design review lists the faults found in the plan and what covers each.
* The Navelwort-NoC integration notes give what the chip must provide.
* The Navelwort-NoC power report gives idle, partial-load and full-load power.
