============================
Routing of cts-11 (route-11)
============================

Run ``route-11`` took the database of ``cts-11`` through ``make route`` at eight threads with the flow of
commit ``6cec1f5``, as a trial that keeps overflow and router markers (``ROUTE_ALLOW_VIOLATIONS=1``), with
the repair after global routing and without the one after detailed routing, and with at most eight
detailed-route iterations.

Global route
============

A trial global route of ``cts-7`` with the platform's 25% derating on every signal layer and five rip-up
rounds left 1,971 overflow, 1,401 of it on M6 and 416 on M4, while M7 was 23% used. Both overflowing layers
are horizontal, and the block is short of horizontal tracks (see the congestion record). ``route-11``
derates M4 by 15% and M6 by 10%, keeps 25% on M2, M3, M5 and M7, and allows thirty rounds:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              396052        215515           54.42%             0 /  0 /  0
   M3              530480        326598           61.57%             0 /  0 /  0
   M4              461892        194870           42.19%             0 /  0 /  0
   M5              517969        200302           38.67%             0 /  0 /  0
   M6              643471        304611           47.34%             0 /  0 /  0
   M7              463795         86458           18.64%             0 /  0 /  0
   Total          3013659       1328354           44.08%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:09:22

Timing on the global routes, before and after their repair:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cts-11`` (placement estimate)
     - global routes
     - after the repair
   * - worst setup slack, SS (ps)
     - -16.4
     - -212.7
     - -157.3
   * - setup TNS (ps)
     - -88.3
     - -11,465.1
     - -16,701.6
   * - worst hold slack, SS / FF (ps)
     - +8.1 / +6.5
     - -43.6 / -72.3
     - -72.1 / -80.9
   * - hold TNS (ps)
     - 0
     - -29,297.7
     - -32,088.8

The global routes lose about 200 ps of setup and 80 ps of hold against the estimate that the tree was built
and repaired on. The worst setup path before the repair ended at the predict gate's enable and the worst
hold paths at SRAM data inputs (``wd_in``, ``wdata_in``). The hold repair on the global routes ran for
about an hour on one thread. Its own last line read -16.4 ps, but after the incremental global route the
hold was worse than before.

``scripts/clock_arrivals.tcl`` on the ``cts-11`` database times the clock arrivals on the placement
estimate and again on a global route with the same settings (five rip-up rounds):

.. list-table::
   :header-rows: 1

   * - Clock arrival (ps)
     - placement estimate
     - global routes
   * - registers, SS: mean, earliest, latest
     - 424.1, 385.8, 456.8
     - 438.3, 396.7, 476.0
   * - SRAM clock pins, SS: mean, earliest, latest
     - 426.2, 413.9, 452.9
     - 453.0, 425.0, 513.3
   * - SRAM clock pins, FF: latest
     - 282.1
     - 333.4

The SRAM clock pins come up to 60 ps later on routed wires, while the registers move by about 15 ps, so
skew over registers and SRAM pins grows from 71 to 117 ps at SS and the SRAM data inputs miss hold. The
worst hold path there ends at ``u_target_buffer.g_way[1].u_low.u_macro``, whose pin buffer
``clkbuf_macro_1_3`` adds 90.5 ps behind its group stage. The long wires from the group stages to the pin
buffers are estimated far too fast as M5, so the SRAM branches must be balanced on routed clock wires (a
global route of the clock nets before the balancing), or their pin buffers driven over shorter wires.

Detailed route
==============

The first detailed-route iteration took 1 h 13 min at eight threads (23.7 GB peak), with a CI run and
the own checks beside it for part of that time, and left 51,273 markers, most of them on M2:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    793      0    770      0    137      0    114      0
   EOL                  0   2661      0   1070      0    711      0    111      0     31      0     10
   Metal Spacing      416   1398      0   3364      0   1295      0    537      0    199      0    102
   Short                0   4902    280   2035     65   1523     72    504     25    347      9    119
   eolKeepOut           0  12597      0   3464      0   3663      0    640      0    104      0     36

The second iteration reached 20% in 30 minutes, and the run was stopped there, 3 h 38 min after it
started (26.2 GB peak), so that the session could land. ``route-11`` leaves no routed database, GDS or
sign-off run. A router that needs more than an
hour for one pass over a block without global-route overflow points at local pin density in the logic
strip rather than at track supply. The next routing run starts from ``cts-12`` and has to bring the M2
markers of the first iteration down before it is worth eight iterations.
