=====================================================
Root-gate enables and the tree (place-10, place-11)
=====================================================

A root gate is clocked from the trunk, while the registers that form its enable are clocked at the bottom
of the tree, and port budgets count from that mean arrival too. After the tree of ``cts-9`` both root gates
missed by more than 360 ps. Their worst paths ran through logic that settles late in the cycle: the retire
identifier compare into the free of the queue head, the F2 compare into the fetch-address load, and the
training head into the update path.

Cause and fix
=============

Two RTL changes make every root-gate enable an OR of registered flags:

1. Each late term is covered by a wider registered term (commit ``ea55eb4``). The fetch-address load, the
   macro read and the checkpoint patch fall inside the allowed-fetch terms (request buffer not full, no
   grant, not waiting, with a valid block, an F2 block or a search). The free of the queue head, a training
   start and a dropped retire all need a queued entry, so the retire queue's count stands for them.
2. The retire queue captures the retire pins on the ungated trunk, behind synthesis's fine gates, as the
   other back-end capture registers do (commit ``b7c4685``). The update gate then has no pin term.

Simulation assertions in ``rtl/bpu.sv`` and ``rtl/bpu_inflight_queue.sv`` check in every bench run that each
late term falls inside its gate's enable. With the queue's count taken out of the predict term, every
bench run stops on the assertion:

.. code-block:: text

   fail run/test=directed: %Error: bpu_inflight_queue.sv:486: Assertion failed in
   bpu_tb.dut.u_inflight_queue: free of the queue head outside the predict enable

The wider terms add clock edges only while the pipeline is busy. With fetch stalled and the pipeline
drained every one of them is 0, so the idle figure does not depend on them.

Results
=======

Slack at the three root-gate enables, at SS, with ideal clocks on the placed database and with the built
tree before repair (``cts-10`` used the previous tree script, ``cts-11`` the one described below):

.. list-table::
   :header-rows: 1

   * - Enable
     - ``place-9``, ideal
     - ``place-10``, ideal
     - ``cts-9``, tree
     - ``cts-10``, tree
     - ``cts-11``, tree
   * - ``clk_predict``
     - +144.3
     - +505.8
     - -362.9
     - not among the 30 worst
     - +1.0
   * - ``clk_update``
     - +82.1 (``be_retire_valid``)
     - +134.8 (``be_retire_valid``)
     - -367.6
     - -308.9 (``be_retire_valid``)
     - +1.0 or better
   * - ``clk_table``
     - +239.9
     - +723.6
     - not among the 30 worst
     - not among the 30 worst
     - +1.0 or better

``place-10`` (commit ``ea55eb4``) placed at -10.8 ps, one endpoint, and ``place-11`` (commit ``b7c4685``)
at +4.8 ps with TNS 0, 48,185 cells and 5.27% SLVT. The bench figures (no lost cycles, redirect latency 3,
fetch rate 59%), coverage and the mutant draws, with the same survivors, are unchanged by both commits.
