==================================================
First pass after placement (cts-7, cts-8, cts-9)
==================================================

Runs ``cts-7`` and ``cts-8`` took the placed databases of ``place-7`` and ``place-8`` through ``make cts``:
the SRAM clock pins are taken off their nets, the tree builder builds the ``clk`` and ``reg_clk`` trees with
``BUFx12`` stages, each SRAM is hung on a branch of its own, early branches are delayed at their heads
towards the arrival that nine tenths of the registers reach, and setup and hold are repaired at the slow
and fast corners. ``cts-7`` ran at eight threads in a separate build folder, with the root gates moved to
the clock pin as ``flow/cts.tcl`` does. ``cts-8`` ran at four threads with a copy of the script that leaves
the root gates where placement put them, to see whether the gates' place decides their enable timing.
``cts-9`` ran the committed script at six threads on ``place-9``, whose RTL takes the predict gate's free
term from both retire outcomes (below), and writes the worst endpoints after the tree.

Clock tree
==========

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cts-7``
     - ``cts-8``
     - ``cts-9``
   * - mean insertion delay, SS / FF (ps)
     - 520.6 / 314.0
     - 523.9 / 317.1
     - 567.9 / 342.8
   * - skew over ``clk`` registers and SRAM clock pins, SS / FF (ps)
     - 199.6 / 124.5
     - 199.8 / 124.5
     - 199.3 / 124.3
   * - setup WNS at SS after the tree (ps)
     - -302.2
     - -324.9
     - -367.6
   * - hold WNS at SS / FF after the tree (ps)
     - -133.4 / -116.1
     - -155.4 / -126.6
     - -161.4 / -120.7
   * - setup WNS / TNS at SS after repair (ps)
     - -227.3 / -833
     - not reached, stopped after 50 minutes of setup repair
     - not reached when these records were written
   * - hold WNS at SS / FF after repair (ps)
     - +9.6 / +1.4
     - not run
     - not reached
   * - hold buffers
     - 6,820
     - not run
     - not reached

The skew misses the specification's 80 ps by a factor of 2.5 at SS. ``make check-skew`` on the database of
``cts-7`` (placement parasitics, 7,097 sinks of which 16 are SRAM clock pins) finds both ends of the spread
at SRAM clock pins, so the SRAM branches are balanced worst:

.. code-block:: text

   check_skew: SS earliest 415.9 ps at u_target_buffer.g_way[1].u_low.u_macro/clk
   check_skew: SS latest 613.9 ps at u_target_buffer.g_way[2].u_high.u_macro/clk
   check_skew: FAIL, SS skew 198.0 ps, limit 80 ps
   check_skew: FAIL, FF skew 122.3 ps, limit 80 ps
   check_skew: FAIL, TT skew 150.1 ps, limit 80 ps

Among the registers alone, the spread sits inside the builder's own large trees (on an earlier trial of the
same script, the ``clk_update`` branch of 713 sinks spread from 568 to 669 ps at SS).

Root gate enables
=================

The worst setup paths after the tree end at the enables of the root gates. A root gate is clocked at the
top of the tree, about 170 ps after the clock pin, while the registers that form its enable are clocked at
the bottom, about 500 ps, and the input budgets count from that mean arrival too. The worst path of
``cts-7`` ran from ``be_retire_id`` through the retire-arrival select of the in-flight queue into the
``clk_predict`` gate:

.. code-block:: text

   Startpoint: be_retire_id[0] (input port clocked by clk)
   Endpoint: u_clock_control.u_predict_gate.g_strong.u_icg (rising clock gating-check end-point)
        650.0 1147.9 v input external delay
                1548.2   data arrival time
                1311.9   data required time
                -236.3   slack (VIOLATED)

The committed RTL takes that term (the free of a block at the head of the queue) from both outcomes of a
retire arrival, so that it no longer waits for the pins. ``cts-9`` shows that this is not enough. After
its tree both root gates still miss by more than 360 ps, and leaf gates and registers behind them by up
to 154 ps:

.. code-block:: text

   u_clock_control.u_update_gate.g_strong.u_icg/ENA   1355.7 1723.4 -367.6 (VIOLATED)
   u_clock_control.u_predict_gate.g_strong.u_icg/ENA  1318.9 1681.8 -362.9 (VIOLATED)
   _84855_/ENA (ICGx1_ASAP7_75t_L)                    1601.7 1755.8 -154.1 (VIOLATED)
   u_return_stack.staged_push_reg/D                   1685.5 1797.1 -111.6 (VIOLATED)

Moving the root gates to the clock pin (``cts-7``, ``cts-9``) or leaving them in place (``cts-8``) did not
change this class of path, since the tree below a root gate is what delays the registers that form its
enable. Two changes remain: form each root gate's enable one cycle ahead from registered terms, so that a
register drives the enable, and make the tree shallower, since 520 to 570 ps of insertion delay is close
to half the period. The RTL is not frozen until the first of these is made.

Idle power
==========

``make check-idle-power`` on the netlist and database of ``cts-7`` (placement parasitics, typical corner,
activity of every standard-cell pin from a gate-level run of the bench's ``test=idle`` and
``test=workload``) gave:

.. code-block:: text

   idle_power: workload standard-cell power 7.736 mW
   idle_power: idle standard-cell power 1.270 mW
   idle_power: FAIL, idle 1.270 mW, full load 7.736 mW, ratio 16.4%, limit 15%

Most of the idle power is the part of the tree that no gate turns off, and the balancing stages on it. On
the placed database of ``place-6``, without a tree, the same check read 11.3%. The netlist of ``cts-7``
lacks the walk's use-counter fix, so its workload activity can differ slightly from the committed RTL's.

Routing
=======

``make route`` on ``cts-7`` ran at eight threads as a trial that keeps overflow and router markers, without
the repairs after routing, with 20 rip-up rounds and 8 detailed-route iterations. Global routing routed the
clock nets first and then the signal nets, about 50 minutes in all, and took the double-spacing rule off the
clock nets to reduce congestion (GRT-0273). It ended with overflow left, mostly on M6:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M4              413976        196756           47.53%             3 /  1 / 735
   M6              492527        319404           64.85%             3 /  0 / 2657
   Total          2808474       1392952           49.60%            10 /  8 / 3565
   Total wirelength: 938959 um
   global_route_setup_wns_ps_slow -316.1
   global_route_hold_wns_ps_slow -43.5
   global_route_hold_wns_ps_fast -75.0

Detailed routing had started but not finished when these records were written, so no routed database, GDS
or whole sign-off run exists yet. Hold after routing, DRC, LVS, antennas, IR drop and the routed slack are
not measured. After placement the same block overflowed by 1,254 with three rip-up rounds, and with the
tree's 6,820 hold buffers and 168 balancing stages in place it overflowed by 3,565 after twenty.
