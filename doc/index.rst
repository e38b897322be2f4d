===========
Dickite-BPU
===========

Dickite-BPU is the branch predictor and fetch-address generator of one core of a 32-core server
processor, one flat ASAP7 block closed at 800 MHz.

* `Specification <plan.html>`_ gives the pipeline, units, memories, floorplan, clocking, scan, power grid
  and the derived sizes and margins.
* `Interface <interface.html>`_ gives the ports, protocols, register map, resets and the cycle rules that
  the testbench checks.
* `Integration notes <integration.html>`_ give what chip integration needs.
* `Design review <design_review.html>`_ keeps the review findings and the tests that cover them.
