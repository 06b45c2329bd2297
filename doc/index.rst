Pakse-FLE documents
===================

Pakse-FLE is the filter lookup engine of a 32-port 400GbE packet broker, built in ASAP7
at 1.0 GHz as a block of eight hardened slices of five cascade stages each.

Figures taken from a run name it. S1 is the first synthesis, P6 the 7:1 floorplan of both
levels, R5 and T5 the routed slice and block of release 1.0, P7 the same floorplan with the
rows set back from the south and north die edges, R6 and T7 the slice and block of release
1.0.1, R7 and T8 those of release 1.1, and K5 and T9 those of release 1.2 (ECO 1); each
has its record among the run records. Testbench figures name the bench run and its commit.

- `Pakse-FLE specification <specification.rst>`_, the design with its floorplan,
  clocking, test, power grid and targets, and the state of its implementation
- `Pakse-FLE interface <interface.rst>`_, what is seen at the ports and registers
- `Pakse-FLE integration notes <integration.rst>`_, the hand-off views, pin orders, port
  budgets and what the chip provides
- `Pakse-FLE design review <design_review.rst>`_, the faults found in the plan, their
  fixes and the tests that cover them
- `Pakse-FLE release 1.2.2 <release_1.2.2.rst>`_, the scan shift simulated with sign-off's
  delays, one configuration window for every packet
- `Pakse-FLE release 1.2.1 <release_1.2.1.rst>`_, release 1.2 rebuilt and signed off from a
  clean clone, read-backs under the bypass checked, the flow's port reference
- `Pakse-FLE release 1.2 <release_1.2.rst>`_, ECO 1, the read-data bypass in scan test, on
  release 1.1's layouts, and what stays open
- `Pakse-FLE release 1.1 <release_1.1.rst>`_, the hold cells of both levels halved
- `Pakse-FLE release 1.0.1 <release_1.0.1.rst>`_, the correction of the shapes past the die
  edges, the clean rebuild and what stays open
- `Pakse-FLE release 1.0 <release_1.0.rst>`_, what the release contains, how to rebuild
  it and what stays open
