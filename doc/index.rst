Pewter-TTC documents
====================

Pewter-TTC is the two-time correlation engine of the XPCS detector reducer,
built in ASAP7 at 1.0625 GHz as a top level with two hardened partition types.

======================  ============================================================
Document                Content
======================  ============================================================
``plan.rst``            specification: units, pipeline, budgets, clocks, resets,
                        scan, floorplan, clock tree and power grid
``interface.rst``       ports, record formats, registers and partition protocols
``design_review.rst``   review findings with their failing cases, fixes and tests
``integration.rst``     hand-off views and what the chip must provide
``measurements.rst``    bank read latency and frame cycles, with the runs that
                        measured them
======================  ============================================================
