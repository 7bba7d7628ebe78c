SAS receive transport engine
============================

The receive side of one x4 SAS wide port, in ASAP7 at 1.0 GHz.

* `Specification <specification.rst>`_ is the plan, with its floorplan and
  clocking.
* `Interface <interface.rst>`_ gives what is seen at the ports and registers.
* `Bus plan <bus_plan.rst>`_ gives the buses between the partitions and the
  partition port budgets.
* `Integration <integration.rst>`_ holds the notes for chip integration.
* `Protocol models <models.rst>`_ describes the Murphi models and what they
  settled.
* `Design review <design_review.rst>`_ keeps the review findings and their
  fixes.
