=========================================
First pass after placement (cts-7, cts-8)
=========================================

Runs ``cts-7`` and ``cts-8`` took the placed databases of ``place-7`` and ``place-8`` through ``make cts``:
the SRAM clock pins are taken off their nets, the tree builder builds the ``clk`` and ``reg_clk`` trees with
``BUFx12`` stages, each SRAM is hung on a branch of its own, early branches are delayed at their heads
towards the arrival that nine tenths of the registers reach, and setup and hold are repaired at the slow
and fast corners. ``cts-7`` ran at eight threads in a separate build folder, with the root gates moved to
the clock pin as ``flow/cts.tcl`` does. ``cts-8`` ran at four threads with a copy of the script that leaves
the root gates where placement put them, to see whether the gates' place decides their enable timing.

Clock tree
==========

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cts-7``
     - ``cts-8``
   * - mean insertion delay, SS / FF (ps)
     - 520.6 / 314.0
     - 523.9 / 317.1
   * - skew over ``clk`` registers and SRAM clock pins, SS / FF (ps)
     - 199.6 / 124.5
     - 199.8 / 124.5
   * - setup WNS at SS after the tree (ps)
     - -302.2
     - -324.9
   * - hold WNS at SS / FF after the tree (ps)
     - -133.4 / -116.1
     - -155.4 / -126.6
   * - setup WNS / TNS at SS after repair (ps)
     - -227.3 / -833
     - not reached, stopped after 50 minutes of setup repair
   * - hold WNS at SS / FF after repair (ps)
     - +9.6 / +1.4
     - not run
   * - hold buffers
     - 6,820
     - not run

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

The worst setup paths after repair end at the enable of the ``clk_predict`` root gate. A root gate is
clocked at the top of the tree, while the registers that form its enable are clocked about 500 ps later,
at the bottom, so the enable logic has about 700 ps instead of a whole period. Moving the root gates to the clock pin (``cts-7``) or leaving them in place
(``cts-8``) made no difference to this, since the tree below a root gate is what delays its registers.
The change to make is in the RTL: form the enable of each root gate one cycle ahead from registered terms,
so that a register drives the gate's enable directly. This is the RTL change that this pass calls for, and
the RTL is not frozen until it is made. A shallower tree would also help, since 520 ps of insertion delay
is about two fifths of the period.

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

``make route`` on ``cts-7`` started at eight threads. Global routing with the tree and the 6,820 hold
buffers in place ran its overflow-removal rounds at about three minutes each, and the run had not reached
detailed routing when these records were written. No routed database, GDS or whole sign-off run exists
yet, so hold after routing, DRC, LVS, antennas, IR drop and the routed slack are not measured.
