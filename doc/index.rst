.. ------------------------------------------------------------------
.. index.rst  Rhea-ATU documents
.. ------------------------------------------------------------------

======================
Rhea-ATU documentation
======================

Rhea-ATU is the address translation and node-map unit of the router
chip, a hard block in ASAP7 on the seven-layer stack at 1.0625 GHz. Its
documents are the following.

=====================  =========================================================
Document               Contents
=====================  =========================================================
`interface.rst`_       Ports, registers, transfers and ordering rules
`rhea_atu.rst`_        Block specification, floorplan, clock tree, power grid
                       and sign-off plan
`design_review.rst`_   Review findings on the plan, their fixes and tests
`integration.rst`_     Pins, clocks, resets, power entry and hand-off views
`eco1.rst`_            Plan of functional ECO 1 (release 1.1)
=====================  =========================================================

.. _interface.rst: interface.rst
.. _rhea_atu.rst: rhea_atu.rst
.. _design_review.rst: design_review.rst
.. _integration.rst: integration.rst
.. _eco1.rst: eco1.rst
