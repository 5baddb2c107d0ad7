Marfa-CORR
==========

Marfa-CORR is the Galileo E1 CBOC correlator bank of the receiver, one flat
block (``marfa_corr``) on ASAP7 at 1.0625 GHz with nine SRAM macros.

* `Marfa-CORR specification <specification.rst>`_ covers the design, its
  clocking, floorplan and power grid, and the derivation of its sizes and
  margins.
* `Marfa-CORR interface <interface.rst>`_ specifies the ports, registers,
  memory words and meeting requests.
* `Marfa-CORR integration <integration.rst>`_ is written for the chip
  integrator.
* `Marfa-CORR design review <design_review.rst>`_ keeps the faults found in
  the plan, their fixes and the tests that cover them.
* `Marfa-CORR release notes <release_notes.rst>`_ gives each release's
  commit, runs, history and figures.
