==========================================
Synthesis runs synth-1 and synth-2: sizing
==========================================

The first synthesis of the full RTL (``synth-1``, ``TargetEntries`` 16) gave 42,028 mapped cells, 16% under
the planned 50,000. ``TargetEntries`` is the only size parameter that the specification allows to move, so
the same RTL was synthesized again with 24 entries (``synth-2``), the top of the allowed range.

.. code-block:: text

   synth-1  cells 42028  cell_area_um2 5288.1  flops 5950  clock_gates 87
   synth-2  cells 45578  cell_area_um2 5816.4  flops 6853  clock_gates 103

Each target-register entry costs about 444 cells (three flop fields of 43 to 46 bits, a 43-bit compare and
its share of the 24-way target select). With 24 entries the design is 9% under the planned size. It stays
there, because padding the design or cutting its function is not allowed, so ``TargetEntries`` is 24 in
``bpu_pkg``. Later RTL changes moved the count a little: the final run gives the figure in the run table.

Nothing else was measured in these two runs.
