=====================================
Placement runs place-1 to place-6
=====================================

All runs used ``make place`` at four threads with the SS libraries, 5% OCV, 10% derate on the macros,
35 ps setup uncertainty and ideal clocks. The target for this stage is a worst setup slack no worse than
-62 ps (5% of the period), with scan flops and clock gates in.

First placement (place-1)
=========================

The first full RTL at 16 entries placed at -98.2 ps, with 3.8% of the cells in SLVT. The run's path report
was overwritten by later runs, so only the summary is kept.

.. code-block:: text

   setup_wns_ps -98.2
   setup_tns_ps -79353.7
   cells 47149
   slvt_share_pct 3.78

Return-stack push on the F1 read path (place-3)
===============================================

An RTL change that took the final target of a block from the macro rows in F1 also fed the return-stack
push address from them. Every worst path then ran from a target-buffer macro's clock pin through the tag
compare and the merge into the return-stack entries.

.. code-block:: text

   Startpoint: u_target_buffer.g_way[0].u_low.u_macro
   Endpoint: u_return_stack.addresses[624]_reg
                               -327.4   slack (VIOLATED)

The fix assembles the final target in F2 from the copy registers, the target-register entry and a
registered stack top, so F1 ends in the exit slot and the source of the choice. The push then only picks
one of the block's two return addresses, both formed from the fetch-address register, by the exit slot.

Resteer loop and the second repair pass (place-4 to place-6)
============================================================

After that fix the worst paths ran from the fetch-address register to the address pins of the bimodal
and target-buffer macros, which is the resteer loop of the plan.

.. code-block:: text

   fetch_address[23]_reg -> u_direction.u_bimodal_high.u_macro     -136.8
   fetch_address[23]_reg -> u_target_buffer.g_way[1].u_low.u_macro -135.2

Two changes followed. The next-address logic was restructured, and the placement stage gained a second
``repair_timing`` pass after legalization, because legalization moved the cells that the first pass had
sized and buffered. ``TargetEntries`` also went from 16 to 24 (see the sizing record). With all three, the
24-entry design placed with positive slack, and its worst paths left the resteer loop.

.. list-table::
   :header-rows: 1

   * - Run
     - Entries
     - WNS (ps)
     - TNS (ps)
     - Cells
     - SLVT
     - Worst path
   * - place-2
     - 16
     - -63.3
     - -13,835.9
     - 45,467
     - 7.06%
     - not kept
   * - place-3
     - 16
     - -327.4
     - -370,534.6
     - 44,985
     - 7.97%
     - macro to return stack
   * - place-4
     - 16
     - -136.8
     - -111,453.2
     - 50,218
     - 9.92%
     - resteer loop
   * - place-5
     - 24
     - +2.5
     - 0
     - 48,564
     - 7.13%
     - retire queue head to target-register counters
   * - place-6
     - 24
     - -353.3
     - -423,086.3
     - 50,562
     - 9.51%
     - fetch address to return-stack entries

The share of each change in the gain from place-4 to place-5 was not isolated. place-6 repeats place-5 on
the committed RTL, which adds the hint and retire tie order in the update path, a change far from the
loop. It missed by 353 ps, every worst path ending in the return-stack entries:

.. code-block:: text

   fetch_address[41]_reg -> u_return_stack.addresses[933]_reg   -353.3
   fetch_address[41]_reg -> u_return_stack.addresses[887]_reg   -352.6

Synthesis of the two RTL versions gave 43,971 and 44,110 cells, so the mapping of the push path differs
between them, and place-5's positive slack was not robust. The return-stack push (the return address
chosen by the final exit slot, written into one of 32 entries of 46 bits) is the path to restructure next,
for example by registering the push and writing the entry one cycle later with a bypass of the top.

Congestion
==========

A global route of the place-6 database (``make congestion``, with the kit's 25% routing derating) left a
total overflow of 274,467, almost all of it horizontal: M4 at 101% and M6 at 93% use. The overflow lies in
the logic strip (8,084 global cells), over the macro band (9,393) and in the channels (2,523). Over the
macros, M6 is the only horizontal signal layer, and the M6 power straps there take part of it. As placed,
the block will not route. The changes to try are M5 alone for the grid over the macros, write data
registered in each channel so that it runs down the channel, and the target-buffer and bimodal columns
under the loop.

Not checked at this stage: hold (no clock tree yet), routing congestion after global routing, and clock
skew. Slack rests on the typical-only SRAM views with a 10% derate, so it is an estimate.
