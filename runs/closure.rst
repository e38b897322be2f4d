===================================
Closure of the base outline, step 1
===================================

This record follows the routed block of ``route-12`` (``runs/route.rst``) through the first round of
fixes: the wire estimates of ``runs/correlation.rst``, thin strips in front of the macro pin edges and
around the clock root, padding, one clock feed per SRAM column, hold delay cells, the M8 and M9 mesh and
the post-route ECO stage. Every run below used the committed flow of its commit through ``make``; what
was not run is said at the end.

Trials on the old netlist
=========================

``place-13`` and ``cts-13`` ran the new placement and tree scripts on the netlist of ``route-12`` (the
state machines recoded to one-hot) in a separate build folder, at four threads.

* ``place-13``: setup -35.9 ps at SS on placement parasitics, with the new wire figures (35 ohm and
  0.225 fF per micron of signal wire), against -2.2 ps after the tree of ``cts-12`` on the platform's
  figures, which had read 270 ps too kind.
* ``cts-13``, tree alone (``CTS_TREE_ONLY``): insertion delay 467.2 ps at SS, skew 64.8 ps at SS and
  61.8 ps at FF, the SRAM clock pins at 455.3 to 489.2 ps against the mean register arrival of 467.2 ps
  (placement parasitics). In ``cts-12`` on routed wires the SRAM pins had arrived up to 158 ps late.
  Setup after the tree read -231.3 ps and hold -77 ps before repair.
* Repeaters every 40 um on the clock nets (``repair_clock_nets -max_wire_length 40``) were tried on the
  same tree and dropped: 223 more buffers, 497 ps of insertion delay and 97 ps of skew.
* The whole ``cts-13`` stopped in its last legalization (DPL-0036, no room for 993 cells) while global
  placement kept 3 um strips at 40% in front of the macro pins, which the legalizer takes as full
  blockages. The strips were cut to 1.5 um at 50%, and placement now removes them before legalization.

``cts-14``
==========

``place-14`` and ``cts-14`` ran the netlist that keeps the RTL's state encoding (``synth -nofsm``) at
twelve threads: placement -30.2 ps at SS, 50,402 cells; tree insertion delay 442.0 ps at SS, skew 76.2 ps
at SS and 62.5 ps at FF; hold repair with the HB delay cells took the hold TNS from -33.7 ns to -35 ps.
The last legalization then stopped (DPL-0036, 100 cells), because one site of padding on each side left
no room for the hold cells at the SRAM pins, and no database was written. Legalization now keeps the
padding where it fits and falls back to none (``legalize`` in ``flow/settings.tcl``). The floorplan of
this run sized the core from the larger netlist (28,606.1 um2 of die against the limits' 28,471.1); the
base outline is now held at the core frozen with the RTL (``FROZEN_CORE_UM``).

``place-15`` and ``cts-15``
===========================

Commit ``1b06f07``, twelve threads, the netlist that keeps the RTL's state encoding (46,864 cells, 6,266.2
um2 at synthesis) in the frozen base outline (core 234.792 x 114.750 um, die 28,471.1 um2, utilization
50.47% by the plan's count).

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Notes
   * - global placement (timing driven, before repair)
     - -189.4
     - n/a
     - 27 minutes; TNS -20.9 ns
   * - ``place-15``, after repair and legalization
     - -20.7
     - -18.8
     - 50,199 cells, 7,239.1 um2, 51.46% of the core, SLVT 5.44%
   * - tree built and balanced (placement parasitics)
     - -179.5
     - -70.4
     - insertion delay 461.7 ps at SS and 290.0 ps at FF, skew 68.5 and 71.7 ps; 474 balance buffers
   * - after setup repair
     - -73.1
     - n/a
     - repair_timing's own figure; 1,094 cells resized, 54 buffers
   * - ``cts-15``, after hold repair and legalization
     - -336.5
     - -2.8
     - 4,769 cells added by hold repair (+2.4% area); legalization with padding failed on 122 cells

The setup loss after hold repair is not in the hold cells. The worst path (``u_inflight_queue.u_checkpoints``
read to ``u_return_stack.below_addr[44]``) runs through a return-stack mux chain whose cells sat within 2 um
of each other in ``place-15`` (x 9.7 to 11.4 um, y 108.3 to 108.5 um) and 28 um apart in ``cts-15``
(``_65420_`` at 36.9, 87.5 um and ``_65422_`` at 37.6, 95.0 um), each ``AO21x1`` then driving 11 fF at up
to 151 ps of slew. The padded legalization that failed had moved them, and the legalization without padding
that followed started from those places (its own displacement was at most 12 um). ``legalize`` now puts
every cell back before it tries again, and first drops the padding of the hold cells alone
(``flow/settings.tcl``, commit after ``1b06f07``). The same path also starts 90 ps late: the register file's
clock pin arrives at 492.6 ps at SS against 402.3 ps at the capturing return-stack register.

``route-15``: global route
==========================

``route-15a`` started ``make route`` on ``cts-15`` with repair after global routing and was stopped in its
design-rule repair, once the global-route timing below had shown that the session could not also finish
two detailed iterations after it. ``route-15`` (``ROUTE_ALLOW_VIOLATIONS=1 ROUTE_REPAIR=0
ROUTE_END_ITERATION=0``, twelve threads, the settings of ``route-12`` but one detailed iteration) repeated
the same global route, which came out the same in every figure.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              220605        137058           62.13%             0 /  0 /  0
   M3              360350        269643           74.83%             0 /  0 /  0
   M4              461293        259310           56.21%             0 /  0 /  0
   M5              516082        294944           57.15%             0 /  0 /  0
   M6              642010        362414           56.45%             0 /  0 /  0
   M7              444625        130343           29.32%             0 /  0 /  0
   Total          2644965       1453712           54.96%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 998121 um
   [INFO GRT-0303] Global routing runtime = 00:17:06

No overflow, in 17 against 28 minutes for ``route-12``, but 6% more global wire (998,121 against 942,094
um) and more demand on M3 (74.8% against 69.9%): the padding and the 4,769 hold cells add pins and spread
the logic.

On the global routes (layer capacitance of ``set_global_route_rc``) setup reads -488.2 ps at SS (TNS
-34.96 ns) and hold -137.8 ps at SS and -158.0 ps at FF (TNS -59.10 ns), against -336.5 ps and -2.8 ps on
the placement estimate after the tree. The gate of ``flow/route.tcl`` would have stopped a sign-off build
here (setup floor -62.5 ps, hold 0).

``scripts/clock_arrivals.tcl`` on ``cts-15`` shows where hold goes. On the placement estimate the register
clock pins arrive at 424.7 to 491.1 ps at SS and the SRAM clock pins at 455.3 to 492.6 ps. On global
routes the registers spread to 415.2 to 595.7 ps (254.4 to 406.5 ps at FF) and the SRAMs to 430.3 to
499.0 ps. The worst hold path at FF (``u_return_stack.below_addr[13]`` to ``staged_addr[13]``, a scan
shift pair, -130.1 ps) captures 159 ps later than it launches. Of that, 143.4 ps lies in one stage: the net
``clknet_1_1__leaf_clk_predict`` (14 loads over 56 by 61 um, driven from x 61.0, y 52.1 um) reaches
``clkbuf_leaf_22_clk_predict`` at x 97.7 um across the SRAM band. The route of that net was not traced
wire by wire; a detour around the macros' obstructions is the likely cause and is not yet shown. The tree is still balanced on estimates, not on routed clock
wires; this is the next fix for the clock skew and hold.

``route-15``: first detailed iteration
======================================

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 34001.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      0      0      0      0      0      1      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0      0    612      0    857      0    145      0    180      0
   EOL                  0      0   1247      0    315      0    579      0    109      0     74      0     15
   Metal Spacing      298      0    502      0   1570      0   1245      0    712      0    273      0     96
   Recheck             16      0   3252      0   2550      0   1338      0    585      0    195      0     41
   Short                0      1   1243     50    531     35   1263     83    715     24    455     14    164
   eolKeepOut           0      0   7749      0   1061      0   2905      0    603      0    241      0     57
   [INFO DRT-0267] cpu time = 07:58:36, elapsed time = 00:41:23, memory = 23584.96 (MB), peak = 26641.69 (MB)

.. list-table:: First detailed-route iteration against ``route-12``
   :header-rows: 1

   * - Figure
     - ``route-12`` (placement of ``place-12``)
     - ``route-15`` (strips, padding, root keep-out)
   * - Markers after the first iteration
     - 30,458
     - 34,001
   * - Of them ``eolKeepOut`` on M2
     - 7,452
     - 7,749
   * - Time of the first iteration
     - 50 min at fourteen threads (51 at twelve)
     - 41 min at twelve threads
   * - Processor time, peak memory
     - 9 h 14 min to 9 h 52 min, 25.9 GB
     - 7 h 59 min, 26.6 GB
   * - Markers in x 110 to 120 um, y 50 to 90 um
     - about a fifth of all
     - 2,923 (9%), densest 10 um bin 1,142 at (110, 70)

The placement changes cut the router's time by a fifth but not its markers, which rose by 12%. The
M2 end-of-line keep-out markers, which padding was meant to remove, did not fall, so they do not come
from abutting cells; the densest bins still lie east of the centre channel (x 110 to 120 um, y 30 to
90 um) and over the return-stack corner of the strip (x 60 to 80 um, y 90 to 110 um). In the bins at x
110 to 120 um, y 50 to 90 um, the markers spread over every layer from M2 to M5 (M2 end-of-line 390,
M4 end-of-line 247, M5 spacing 199, M4 spacing 169, M3 spacing 157, V4 cut spacing 153) and touch signal
nets mostly (4,372 of 5,487 net ends), clock nets 879 and the supply nets 236. This is the first of the
attempts at the router's markers, and it failed; the next needs the markers traced to the cell pins and vias
that they sit on.

Whole sign-off run of ``route-15``
==================================

``make finish`` ran the eco stage (read and report only, since ``ROUTE_REPAIR=0``) and the finish stage
on ``route.odb``; ``signoff run signoff/bpu.toml -j 12`` then took 22 minutes:

.. code-block:: text

   FAIL  ir           2 of 3 items passed    (only 'nothing fails under the pending row bpu:ir: remove the row')
   FAIL  rtl          7 of 8 items passed    (only 'nothing fails under the pending row bpu:rtl: remove the row')
   OPEN  slack        setup/func/SS -0.33739 ns, 295 of 15811 endpoints; hold/func/SS -0.11713 ns
   OPEN  clocks       slew/func/TT 200.77 ps on 117 of 7166 pins; port_skew/func/SS/clk 0.11165 ns
   OPEN  lvs          997 shorts
   OPEN  electrical   slew/func/SS 149 pins over
   FAIL  record       cell_area_um2 8083.1, hold_slack_ns -0.12187 against route-12's record
   SIGNOFF FAIL bpu-base (not signed off): 20 passed; failed: rtl, ir, record; open: routing, drc, lvs,
   slack, clocks, electrical

The static drop is 12.99 mV (1.86%) on VSS at the in-flight queue macro (8.50, 71.81 um) and 9.36 mV
(1.34%) on VDD at (61.40, 52.11 um), so the static-drop limit is met on this grid; the map is ``runs/ir_route15.png``
(``scripts/ir_map.py``). The proof against the RTL passes on the final netlist, so the proof's miss is closed by the
synthesis change. The routed setup (-337.4 ps) equals the estimate after the tree (-336.5 ps), where
``route-12`` lost 266 ps between the two, so the wire figures hold for setup; hold does not
(-2.8 to -121.9 ps), because of the clock stages that routing lengthens.

Closure of the base outline, step 2
===================================

``place-16`` and ``cts-16``
---------------------------

Commit ``77db62a`` (the legalization that puts every cell back before it tries again), twelve threads, from an
empty build folder. Placement repeated ``place-15`` in every figure (-20.7 ps at SS, 50,199 cells, 7,239.1
um2, 51.46%, SLVT 5.44%), and so did the tree (insertion delay 461.7 ps at SS and 290.0 ps at FF, skew 68.5
and 71.7 ps, 474 balance buffers, 4,769 cells from hold repair).

.. list-table:: After the clock-tree stage's repair and legalization
   :header-rows: 1

   * - Figure
     - ``cts-15``
     - ``cts-16``
   * - Setup WNS at SS (placement parasitics)
     - -336.5 ps
     - -72.3 ps (TNS -489.6 ps)
   * - Hold WNS at FF
     - -2.8 ps
     - -5.2 ps (TNS -5.2 ps)
   * - Legalization
     - padded try failed, the unpadded one started from the failed try's moves
     - padded try and the try without padding on the hold cells failed (DPL-0036), the unpadded try from the
       restored places passed

The restore is what the 264 ps came from: setup after the stage now equals the figure that
``repair_timing`` left (-73.1 ps in ``cts-15``). Both padded tries still fail, so no cell of ``cts-16`` is
padded; the 122 cells that found no padded site lie at the SRAM pin edges with the hold cells.

Clock stages on global routes
-----------------------------

``scripts/clock_stages.tcl`` (new) takes every clock net of ``cts-16``, times the stage from its driver's
output to its latest load on the placement estimate, routes the block globally as the routing stage does (five
rip-up rounds) and times it again. Of 1,585 clock nets, the mean stage grows by 0.2 ps at FF and only five
grow by 10 ps or more; the worst are all long nets of the predict branch:

.. code-block:: text

   # net loads driver_xy_um bbox_um hpwl_um stage_ff_placed stage_ff_gr stage_ss_placed stage_ss_gr
   clknet_1_1__leaf_clk_predict 14 61.6,52.2 61.6,50.1-118.1,111.4 117.8 49.6 102.6 50.2 102.3
   clknet_2_2_0__43814_ 9 61.6,53.9 61.6,24.7-100.3,62.5 76.5 24.4 47.4 24.8 48.5
   clknet_2_1__leaf__43805_ 8 15.5,66.8 5.2,56.6-16.9,91.7 46.8 6.7 22.1 7.0 22.4
   clknet_1_1__leaf__43818_ 9 134.1,88.7 100.3,54.4-170.7,104.9 120.9 13.8 28.6 14.3 29.8
   delaynet_0_clk 3 98.0,52.2 60.8,42.0-103.9,63.3 64.4 10.2 22.8 10.5 23.4

``scripts/clock_arrivals.tcl`` on the same database gives the worst hold path at FF on global routes
(-109.2 ps, against -5.2 ps on the placement estimate), a scan shift pair inside the return stack: the
capturing clock passes ``clkbuf_1_1__f_clk_predict`` to ``clkbuf_leaf_22_clk_predict``, 139.0 ps in one
stage at FF, and two stages later ``clkbuf_balance_256`` (43.8 ps), while the launching clock takes a
branch of the same gate with no long net. So the hold loss on global routes is not spread over the tree:
it sits on one level-one net of the predict gate's tree, 118 um of half-perimeter with 14 loads, driven by
one BUFx12 across the SRAM band, whose wire delay the placement estimate puts at half its global-route
figure, with its driver at one corner of its loads' box beside the root gates.

Tree trial ``cts-17t``
----------------------

A trial of the tree stage (branch commit ``5393fa2``, not in the committed flow; see ``route-17g`` below) moves
every tree buffer whose output net spans more than 60 um to the middle between its input's driver and the
centre of its loads, so that one long clock wire becomes two of about half the length. ``cts-17t`` ran that stage on ``place-16`` with ``CTS_TREE_ONLY=1`` (tree and balance,
no repair) at two threads; 56 buffers moved. The same two scripts then read it (a first try of the change also
moved data buffers, since it did not ask for a clock net; it was stopped and is not counted).

.. list-table:: Register clock arrivals, placement estimate and global routes (SS / FF, ps)
   :header-rows: 1

   * - Figure
     - ``cts-16``
     - ``cts-17t``
   * - Skew over registers and SRAM pins, placement estimate (the stage's own report)
     - 68.5 / 71.7
     - 64.3 / 59.5
   * - Register arrivals on global routes, earliest to latest
     - 399.9-565.8 / 243.2-381.0
     - 420.1-499.9 / 252.6-308.8
   * - Spread of register arrivals on global routes
     - 165.9 / 137.8
     - 79.8 / 56.2
   * - Worst stage growth from estimate to global routes, FF
     - 53.0 (``clknet_1_1__leaf_clk_predict``)
     - 30.2 (``clknet_1_1__leaf__43818_``)

The register arrivals on global routes now spread half as far. The worst hold path on global routes of the
tree-only database reads -70.2 ps at FF before any hold repair, against -70.4 ps for ``cts-16``'s tree on the
placement estimate; the tree no longer adds hold misses of its own between placement and global routing. The
change has not yet been taken through repair and routing.

``cts-17``
----------

The same change taken through the tree stage's repair (three threads): setup -93.8 ps at SS (TNS -757.1 ps)
and hold -5.3 ps at FF after repair and legalization, with 4,600 cells from hold repair (4,769 in
``cts-16``) and 557 balance buffers (474). Both padded legalizations failed again, and the unpadded one
passed.

``route-16a`` and ``route-16``: global route and repair
-------------------------------------------------------

Both route ``cts-16`` at twelve threads with ``ROUTE_TIMING_GATE=0``, so that the detailed route runs as a
trial whatever the global-route timing; the gate's figures are still reported. The first global route took
8 min 54 s, 948,470 um of wire (998,121 um in ``route-15``), no overflow, and read -290.0 ps of setup at SS
(TNS -13.35 ns) and -158.5 ps of hold at FF (TNS -40.47 ns) on the global routes.

``route-16a`` repaired with the incremental global router, as the stage then did: design-rule repair
inserted 102 buffers; setup repair took the worst path from -214.4 to -38.9 ps (8 endpoints left); hold
repair took 2,029 endpoints from -178.8 ps to -64.5 ps (TNS -0.34 ns, area +1.0%); the padded legalizations
failed and the unpadded one passed; the incremental global route then stopped with GRT-0229 (an edge usage of
65535), about half an hour after the first route. No database was written.

``route-16`` (commit ``3033031``) times the nets that repair changes from Steiner estimates and routes the
repaired block globally again from scratch:

.. list-table::
   :header-rows: 1

   * - Figure
     - First global route
     - After repair and the second global route
   * - Setup WNS at SS / TNS
     - -290.0 ps / -13.35 ns
     - -114.4 ps / -4.54 ns
   * - Hold WNS at FF / SS, TNS
     - -158.5 / -162.5 ps, -40.47 ns
     - -35.8 / -11.0 ps, -0.41 ns
   * - Wire, overflow, time
     - 948,470 um, 0, 8 min 54 s
     - 955,811 um, 0, 9 min 14 s

Repair itself read -74.9 ps of setup (8 endpoints) and -63.7 ps of hold at its end; the second global route
then gave the figures above. The gate of the stage (setup within 62.5 ps, hold met) is still missed, so a
sign-off build would have stopped here.

``route-16``: detailed route
----------------------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 35811.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      0      0      0      0      0      1      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0      0    623      0    636      0    139      0    118      0
   EOL                  0      0   1471      0    313      0    544      0     89      0     37      0      3
   Metal Spacing      376      0    807      0   1596      0   1000      0    488      0    113      0     47
   Recheck              8      0   3976      0   3027      0   1537      0    659      0    179      0     28
   Short                0      1   1951     73    597     37   1224     91    476     22    358      9    110
   eolKeepOut           0      0   8517      0   1124      0   2802      0    481      0    114      0      9
   [INFO DRT-0267] cpu time = 03:14:06, elapsed time = 00:16:58, memory = 23077.04 (MB), peak = 25805.64 (MB)

The first iteration took 17 minutes (41 in ``route-15``, 50 in ``route-12``) and left 35,811 markers. The
markers then fell as below (iteration, the router's markers at its end, elapsed time at twelve threads;
peak memory 29.0 GB):

.. code-block:: text

   iteration   0      1      2     3     4     5    6    7    8    9   10   11   12   13 to 30
   markers  35,811  9,622  8,641  985   296   128   60   59   48   15    9    9    5   5 or 6
   minutes     17     26     26    21     8     7    7   16   11    9    2    1    8   under 1.1 each

From the twelfth iteration on, the router's reports (``route_drc.rpt-20.rpt``, ``route_drc.rpt-30.rpt``)
list the same markers, all M4 spacing between a wire and a macro's obstruction:

.. code-block:: text

   inst:u_target_buffer.g_way[0].u_high.u_macro net:u_target_buffer.g_way[0].u_low.rdata[0]  (133.488, 44.160)-(133.512, 44.208) M4
   inst:u_target_buffer.g_way[1].u_high.u_macro net:u_target_buffer.g_way[1].u_low.rdata[0]  (166.904, 44.160)-(166.928, 44.208) M4
   inst:u_target_buffer.g_way[2].u_high.u_macro net:u_target_buffer.g_way[2].u_low.rdata[0]  (175.392, 44.160)-(175.416, 44.208) M4
   inst:u_target_buffer.g_way[3].u_high.u_macro net:u_target_buffer.g_way[3].u_low.rdata[0]  (208.808, 44.160)-(208.832, 44.208) M4
   inst:u_direction.u_bimodal_high.u_macro net:u_direction.u_bimodal_low.rdata[0]            (217.296, 44.160)-(217.320, 44.208) M4
   inst:u_direction.u_bimodal_high.u_macro net:net11542                                        (217.225, 41.520)-(217.296, 41.544) M4

Each of the first five lies at the seam of a stack (y 44.160 um), where the lower macro (``hi``) ends and the
upper one (``lo``) begins: the upper macro's lowest M4 pin, ``rd_out[0]`` at 48 nm above its edge, is reached
by a wire that runs within the M4 spacing of the lower macro's obstruction, and no route to it exists while
the two macros abut. The sixth lies at the bimodal stack's pin edge, 2.6 um below the seam, and was not traced
further. So the markers converge but cannot reach zero on this floorplan: the two macros of each stack now
stand one 0.432 um grid step apart (``flow/floorplan.tcl``, band of 84.432 um, side pins unchanged; ``make
ci-flow`` on the new floorplan passed, and its pin table equals ``route-16``'s in all 442 lines). That
floorplan has not been placed or routed.

``route-16`` ran to the router's last iteration (64), 3 h 7 min of detailed routing in all (22 h 47 min of
processor time), and ended with exactly the five markers at the stack seams; the sixth had cleared. The stage
then stopped as it must with markers left, and wrote ``route_violations.odb`` but no routed database, so the
ECO stage, the finish stage and a sign-off run did not run on it.

Short outline: ``place-16s`` and ``cts-16s``
--------------------------------------------

The short outline (``OUTLINE=short``: the base core less one row of each 25-row group, die 239.112 x 114.480
um, 27,373.5 um2, 54.65% by the plan's count) placed the same scan netlist with its chains stitched in the
base's order at three threads: -22.3 ps at SS (TNS -25.1 ps), 50,371 cells, 7,268.2 um2, 55.95% of the core,
SLVT 5.46%.

A first clock-tree run stopped in its last legalization (DPL-0036): after hold repair three cells of the
return-stack register array found no site within the legalizer's default reach of 500 sites and 100 rows,
even without padding. ``legalize`` in ``flow/settings.tcl`` now tries once more with a reach of 2,000 sites and
300 rows, which bounds each cell's move, so cells that find a site nearby stay near. ``cts-16s`` ran with it:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Notes
   * - tree built and balanced
     - -202.9
     - -66.8
     - insertion delay 475.8 ps at SS, 298.2 ps at FF; skew 73.9 and 56.7 ps; 519 balance buffers
   * - repair, before legalization
     - -102.8
     - -13.2
     - repair_timing's own figures; 3,953 cells from hold repair
   * - ``cts-16s``, after legalization
     - -199.4
     - -12.1
     - padded, hold-unpadded and unpadded tries failed (290, 216 and 3 cells); the wide try passed with moves
       of up to 35.4 um

The wide try saved the stage but cost 97 ps of setup: the return-stack corner of the strip, which the short outline packs about 9% tighter (55.95% against 51.46%),
has no room for its repair cells. The short outline is not routed; its placement needs room
there before the clock stage (a lower target density, or the return stack's registers spread before repair).

``route-17g``: the moved tree on global routes
----------------------------------------------

``route-17g`` took ``cts-17`` through the routing stage's global route and repair with ``ROUTE_GLOBAL_ONLY=1``
at three threads, against ``route-16`` on ``cts-16``:

.. list-table:: Global-route timing (setup at SS, hold at FF)
   :header-rows: 1

   * - Figure
     - ``route-16`` (tree of ``cts-16``)
     - ``route-17g`` (long tree nets moved)
   * - First global route: setup WNS / TNS
     - -290.0 ps / -13.35 ns
     - -340.8 ps / -5.46 ns
   * - First global route: hold WNS / TNS
     - -158.5 ps / -40.47 ns
     - -57.4 ps / -1.88 ns
   * - Repair's own figures at its end (setup / hold)
     - -74.9 / -63.7 ps
     - -79.3 / +3.8 ps
   * - After the second global route: setup WNS / TNS
     - -114.4 ps / -4.54 ns
     - -208.7 ps / -9.56 ns
   * - After the second global route: hold WNS / TNS
     - -35.8 ps / -0.41 ns
     - -27.3 ps / -0.81 ns

The moved tree removed most of the hold misses that global routes had added (hold TNS from -40.47 to -1.88 ns
before repair), but the worst setup path on the global routes after repair is 94 ps worse, and the gap
between repair's estimate and the second global route grew from 40 to 129 ps. The worst paths of
``route-17g`` were not read in this session, so the cause is not known. The change is therefore not in the
committed flow; review row L4 stays open with it as the candidate fix.

``place-18``: the stacks a grid step apart
------------------------------------------

Commit ``b1b1ceb`` at eight threads in a separate build folder: setup +2.6 ps at SS (TNS 0), 50,467 cells,
7,275.4 um2, 51.72% of the core, SLVT 5.99%, against -20.7 ps and 50,199 cells in ``place-16``. The side pins
and the floorplan report are unchanged. Its clock-tree stage was started at eight threads and stopped unfinished
at the end of the session; it has no tree or route figures.

``route-16``: timing of the routed block with its five markers
--------------------------------------------------------------

Outside the flow, the database that the stage wrote (``route_violations.odb``) was extracted with the flow's
own extraction (OpenRCX, the platform's rules) and timed with the functional constraints, scan enable free, at
SS and FF. This is not a sign-off figure; no sign-off run exists for ``route-16``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-12`` (sign-off)
     - ``route-15`` (sign-off)
     - ``route-16`` (flow extraction)
   * - Setup WNS at SS, TNS, failing endpoints
     - -268.5 ps, -49.38 ns, 561
     - -337.4 ps
     - -72.3 ps, -2.44 ns, 95
   * - Hold WNS at FF / SS, TNS, failing endpoints
     - -71.4 / -36.3 ps, -30.18 ns, 1,098
     - -121.9 / -117.1 ps
     - -34.5 / -29.0 ps, -0.92 ns, 142

The worst setup path runs from ``fetch_address[39]_reg`` to ``u_inflight_queue.checkpoint_data[23]_reg``.
The worst hold path at FF enters at the input ``dec_hint_addr[2]`` and ends at ``hint_address[2]_reg``, whose
clock passes a balance buffer of 57.0 ps at FF (``clkbuf_balance_31``). So repair on global routes and a
fresh global route brought the routed block within 72.3 ps of setup and 34.5 ps of hold, the gate's setup
figure on global routes (-114.4 ps) reading 42 ps worse than the routed one. The ECO stage, which repairs
what is left on the routed database, has not run on a routed database yet.

Short outline: global route
---------------------------

``route-16s`` started the routing stage on ``cts-16s`` with ``ROUTE_GLOBAL_ONLY=1`` at three threads. After
72 minutes its first global route had not ended: under overflow the router dropped the clock nets'
non-default rules one net at a time (GRT-0273) and ran its rounds of extra rip-up iterations after each,
as ``route-11`` had on the base outline. It was stopped unfinished at the end of the session, with no
overflow or timing figure. The short outline's placement is about 9% denser than the base's; its route
waits on the room that its clock stage also lacked.

Closure of the base outline, step 3
===================================

``cts-18``
----------

The committed flow of commit ``17da833`` took ``place-18`` (the macro stacks a grid step apart) through the
clock-tree stage at twelve threads.

.. list-table:: After the clock-tree stage's repair and legalization (placement parasitics)
   :header-rows: 1

   * - Figure
     - ``cts-16``
     - ``cts-18``
   * - Insertion delay at SS / FF
     - 461.7 / 290.0 ps
     - 471.2 / 296.3 ps
   * - Skew at SS / FF
     - 68.5 / 71.7 ps
     - 94.1 / 80.5 ps
   * - Balance buffers, cells from hold repair
     - 474, 4,769
     - 503, 4,782
   * - Setup WNS at SS (TNS)
     - -72.3 ps (-489.6 ps)
     - -86.1 ps (-740.5 ps)
   * - Hold WNS at FF (TNS)
     - -5.2 ps (-5.2 ps)
     - +3.5 ps (0)

Both padded legalizations failed again and the unpadded one passed (largest move 12.5 um).

Tree trial ``cts-19t``
----------------------

The tree builder's own option for long wires (``-distance_between_buffers 40``, branch commit ``a221612``) was tried on
``place-18`` at three threads in a separate build folder. The builder made the same number of buffers at each of its levels
(27, 25, 9 and 5) and left the same long clock nets: the five longest span 164.4, 144.6, 144.2, 140.9 and
128.1 um of half-perimeter in both databases. The option therefore shortens no net of this tree and is not in
the flow. The repaired setup of the trial (-49.7 ps at SS, hold -9.7 ps at FF, 492 balance buffers) differs
from ``cts-18``'s at twelve threads although the builder's nets are the same; that difference was not traced.

Reading the same databases shows where the long nets come from. Many tree buffers stand at x 61.6 um, in the
8.5 um channel between the second and third global-history macros, and drive loads up to 40 um east of the
channel across the macros (``clknet_1_1__leaf__43814__copy1``: 16 loads, 92.4 um). The builder places its
branch points over the SRAM band, and its obstruction handling (on by default, nine macro blockages read)
moves each buffer to the nearest channel, so the buffer ends at one side of its loads' box. This is the cause
behind review row L4, and it is common to every tree built so far.

``route-18``: global route and repair
-------------------------------------

The routing stage on ``cts-18``, twelve threads, ``ROUTE_TIMING_GATE=0``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-16``
     - ``route-18``
   * - First global route: wire, overflow
     - 948,470 um, 0
     - 946,357 um, 0
   * - First global route: setup at SS / hold at FF
     - -290.0 / -158.5 ps
     - -169.0 / -31.1 ps (TNS -4.18 / -1.20 ns)
   * - Repair
     - as in the section on ``route-16a`` and ``route-16``
     - 46 buffers for slew and capacitance, 147 cells resized for setup, 29 hold buffers
   * - Second global route: wire, overflow
     - 955,811 um, 0
     - 949,969 um, 0
   * - Second global route: setup at SS / hold at FF
     - -114.4 / -35.8 ps
     - -118.5 / -176.0 ps (TNS -9.03 / -7.77 ns)

Repair left hold met on its estimate (+10.0 ps), but the fresh global route of the repaired block reads 176 ps
of hold miss at FF. A diagnostic global route of the saved database (``route_global.odb``, two threads, outside
the flow) read -258.2 ps of setup at SS and -147.5 ps of hold at FF. Its worst hold paths are scan shift
pairs into ``u_next_address.f2_stack_top`` and ``f2_address`` registers whose clock arrives at 458 ps at FF
against 263 ps at the launching register. ``scripts/clock_stages.tcl`` on the same database finds a mean
stage growth of 0.4 ps and a worst of 38.8 ps (``clknet_1_0_0_clk_free``, one load 65.8 um from its driver),
so the late branches gather several grown stages of the long nets above rather than one bad net. The
detailed route was started on this database as a trial past the gate, to reach the post-route repair with a
converged route.

Short outline: ``place-18s`` and ``cts-18s``
--------------------------------------------

In ``cts-16s`` three return-stack registers found no site within reach of the north-west corner, and the
legalization that had to reach 35 um for them cost about 100 ps of setup. That corner lies between the
redirect pins on the west edge, the checkpoint macro and the north edge, and it is 4.6 um lower in the short
outline. Counted in the placed databases, cells there (x below 31 um, above the SRAM band) cover 547 um2
after global placement in ``place-16s``, with the return stack 339 um2 of it, against 592 um2 in the 15%
taller corner of ``place-18``.

A trial (branch commit ``84794fa``, not in the committed flow) caps that corner at half density with a partial
placement blockage in global placement, for the short outline only. It ran on ``place-18``'s floorplan at
three threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``place-16s`` / ``cts-16s``
     - ``place-18s`` / ``cts-18s``
   * - Cells in the north-west corner after placement
     - 553.7 um2 (return stack 343.0)
     - 281.7 um2 (return stack 109.0)
   * - Placement: setup at SS, cells, utilization
     - -22.3 ps, 50,371, 55.95%
     - +2.3 ps, 50,153, 55.71%
   * - Clock tree: balance buffers, cells from hold repair
     - 519, 3,953
     - 678, 4,216
   * - Largest move of the legalizations after balance and after repair
     - 17.2 and 35.4 um
     - 40.3 and 50.7 um
   * - Setup at SS / hold at FF after the stage
     - -199.4 / -12.1 ps
     - -210.9 / +4.6 ps

The corner is no longer full, but the legalizations still fail in their default reach, now elsewhere: 747
cells found no padded site after repair and 13 found none without padding, and the widened search moved cells
by up to 50.7 um. The global placer raises the target density of 0.60 to the uniform density of the free
area (0.77 in the base outline and 0.88 in ``place-18s``, the partial blockages counting as fixed area), so
the placed block leaves no spare room for the 4,000 to 5,000 cells of the tree and hold repair in either
outline. The short outline has no route; the trial is not merged.

``route-18``: detailed route
----------------------------

The router converged to no marker after 14 iterations in 2 h 48 min (peak 29.4 GB at twelve threads), and
the stage wrote ``route.odb`` for the first time since ``route-12``.

.. list-table:: Router markers after each iteration
   :header-rows: 1

   * - Iteration
     - ``route-16``
     - ``route-18``
   * - 0
     - 35,811
     - 34,772
   * - 1 / 2 / 3 / 4
     - 9,622 / 8,641 / 985 / 296
     - 9,123 / 8,759 / 871 / 246
   * - 5 / 6 / 7 / 8 / 9
     - 128 / 60 / 59 / 48 / 15
     - 151 / 103 / 75 / 59 / 33
   * - 10 / 11 / 12 / 13
     - 9 / 9 / 5 / 5
     - 33 / 1 / 1 / 0
   * - End
     - 5 after 64 iterations (3 h 7 min), stage failed
     - 0 after 14 iterations (2 h 48 min)
   * - Routed wire, vias
     - not written (no routed database)
     - 810,101 um, 868,335

No marker of ``route-18`` lies at the seams of the macro stacks, so the grid step between the stacked macros
(review row L5) removed the five that ``route-16`` could not. The 33 markers left after iteration 9 (15
end-of-line keep-out on M2, 8 shorts, 4 cut spacing, 4 end-of-line spacing, 2 metal spacing) all lay at
x 116 to 118.6 um and y 73 to 83 um in the centre channel, where a box of 4.5 by 12 um holds 228 cells at
65% of its area, 28 of them clock buffers with double-spaced wires; the router cleared them in two more
iterations.

The flow's own extraction of the routed block reads setup -82.9 ps at SS (TNS -3.96 ns) and hold -119.6 ps
at FF and -107.4 ps at SS (TNS -6.02 ns). Against ``route-16``'s routed block (-72.3 ps and -34.5 ps), setup
is 10.6 ps worse and hold 85 ps worse, which follows the second global route's hold figure (-176.0 ps). The
post-route repair stage (``eco``) takes it from here.

``route-18``: post-route repair
-------------------------------

``make finish`` ran the ``eco`` stage on the routed block with the committed repair on. Before any move it
read setup -82.9 ps at SS (175 endpoints) and hold -119.6 ps at FF (410 endpoints), and ``repair_design``
added 11 buffers and resized 3 cells. ``repair_timing`` then stopped before its first move. Each order below
was run outside the flow on a copy of the stage script, stopped after the hold step, at two or three threads.

.. list-table::
   :header-rows: 1

   * - Order tried
     - Result
   * - Committed: incremental global route opened, ``repair_design``, guides loaded, setup repair
     - GRT-0703 (no routing segment connects to a pin position)
   * - Guides loaded, setup repair first, then ``repair_design``
     - RSZ-0074 (the global route of net ``_07927_`` from ``_44227_/Y`` reaches 1 of its 2 pins)
   * - Committed order without loading the guides
     - GRT-0703
   * - A fresh global route of the routed block first, then the committed order
     - GRT-0703
   * - A fresh global route first, then setup repair before ``repair_design``
     - RSZ-0074 on the same net

So the repairs cannot use the global router's view of a routed block in any of these orders. The next attempt
is to strip every wire, keep the guides, repair from them and route again. To reach a whole sign-off run of
the converged route, ``make finish`` then ran with ``ROUTE_REPAIR_ROUTED=0`` (the stage reads and reports
only). The route stage's input hash had listed that variable although ``flow/route.tcl`` never reads it, so
the first such call started the route stage again; it was stopped within a minute, before it wrote a
database, but it truncated the stage's log and report (the report was written back from the figures printed
before). The variable is now left out of the route stage's hash.

``route-18``: whole sign-off run
--------------------------------

``signoff run signoff/bpu.toml -j 12 --record`` on the database that ``make finish`` built (about 11 minutes):
SIGNOFF FAIL, 22 checks pass. ``routing``, ``drc`` and ``lvs`` fail only because their pending rows had
nothing left to fail under, and those rows are removed. Slack, clocks and electrical stay open.

.. list-table::
   :header-rows: 1

   * - Check
     - ``route-15`` (trial)
     - ``route-18``
   * - Router markers, DRC, LVS
     - 34,001; M4.AUX.3 447 and more; 997 shorts
     - 0; no finding outside the stock classes on 58 of 288 windows; 0 shorts, 0 of 58,855 nets open
   * - Setup at SS (func)
     - -337.4 ps
     - -94.8 ps, 177 endpoints, TNS -4.13 ns (``be_retire_id[0]`` to ``u_update.drop_backlog[0]_reg``)
   * - Hold at FF / TT / SS
     - -121.9 ps at FF, -117.1 ps at SS
     - -119.6 / -114.7 / -107.4 ps, 294 / 63 / 32 endpoints
   * - Clock slew at TT, port skew at SS
     - 200.8 ps on 117 pins, 111.7 ps
     - 451.3 ps on 136 pins, 84.0 ps
   * - Slew over 320 ps at SS
     - 149 pins
     - 64 pins
   * - Static drop VDD / VSS
     - 1.34% / 1.86%
     - 1.58% / 1.87%
   * - Cells, wire
     - not listed here
     - 57,301 standard cells, 810,102 um

The worst hold path at every corner is the scan shift pair ``u_next_address.f2_successor[20]_reg`` to
``f2_address[25]_reg``. The capturing register and the pins of the worst clock slew hang on
``clknet_1_1__leaf__43814__copy1``, one leaf net of a root-gate clone with 16 register loads over a box of
37.9 by 54.5 um, driven from x 61.6 um across two global-history SRAM columns to the centre channel. That
net is the cause of review row L4 on routed wires.

The project's own checks on the same database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-slvt``
     - pass, 6.26% of 57,301 cells
   * - ``make check-utilization``
     - pass, 50.47% base, 54.65% short
   * - ``make check-skew`` (final SPEF of each corner)
     - fail, 205.3 ps at SS, 176.3 ps at FF, 185.2 ps at TT (latest ``u_next_address.f2_successor[14]_reg``)
   * - ``make check-review-paths``
     - fail on the F1 read path (-65.8 ps against its -62.5 ps bound); the resteer loop (-54.2 ps), the
       ``ic_req_ready`` paths (+349.5 ps setup, +18.0 ps hold) and the ``ic_*`` outputs (+217.5 ps) pass
   * - ``make check-scan``
     - first run: every chain shifted its pattern end to end, but the chain trace stopped at the first hold
       delay cell (HB4xp67) of each chain, since it passed only buffers and inverters. With the trace passing
       the delay cells too: pass, 8 chains of 86 to 1,011 flops (7,160 in all) shift 1,075 bits exactly,
       and its fault twin (``make check-scan-fault``) still fails
   * - ``make check-idle-power``
     - pass, idle 1.058 mW against 9.466 mW at full load, 11.2% against 15%
   * - ``make check-pins``
     - cannot run: it compares both outlines' final databases, and the short outline has none

The hand-off views of ``route-18`` (``make views views-check``, one session for each view) link and place at
SS, TT and FF, and the SS model's port timing came within 8.6 ps of the block's own (limit 10 ps).

Tree trial ``cts-20t``
----------------------

Branch commit ``93793d4`` (not in the committed flow) buffers every clock wire longer than 40 um after the
tree builder and before the branches are balanced (``repair_clock_nets -max_wire_length 40``), the direct
answer to the long leaf net above. On ``place-18`` at twelve threads in a separate build folder it buffered 87
clock nets with 145 buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cts-18`` / ``route-18``
     - ``cts-20t``
   * - Insertion delay at SS, skew at SS / FF (placement parasitics)
     - 471.2 ps, 94.1 / 80.5 ps
     - 517.0 ps, 132.1 / 86.5 ps
   * - Balance buffers, cells from hold repair
     - 503, 4,782
     - 660, 4,600
   * - Setup at SS / hold at FF after the stage
     - -86.1 / +3.5 ps
     - -75.3 / +3.8 ps
   * - First global route: setup at SS / hold at FF
     - -169.0 / -31.1 ps (TNS -4.18 / -1.20 ns)
     - -393.9 / -210.5 ps (TNS -49.41 / -26.57 ns)

The first global route reads more than twice the setup miss and seven times the hold miss of ``route-18``'s,
so the run was stopped before repair and the change is not in the flow. Its worst paths were not read in
this session. The added buffers land where the builder's branch points do, over the SRAM band, and are
legalized into the channels like the others, which may explain it, but that is not shown. This is the third
attempt on the long clock nets (after the moved buffers of ``cts-17`` and the builder's buffer distance of
``cts-19t``), and review row L4 stays open with ``route-18``'s figures.

Closure of the base outline, step 4
===================================

``route-18``: the post-route repair runs
----------------------------------------

The five failed orders of step 3 all stopped in ``repair_timing -setup``, and both messages come from the
moves that change a net's routes: removing a buffer merges the global routes of two nets (GRT-0703 is raised
where the merged route has no segment at a pin), and buffering builds a tree from one net's global route
(RSZ-0074, a route that reaches one of two pins). Sizing, threshold swaps and pin swaps keep every net's
route. Two trials ran outside the flow on copies of the stage script, on ``route-18``'s routed block.

``eco-t1`` (four threads) ran the committed order with setup repair limited to those moves
(``-skip_buffer_removal -skip_buffering -skip_gate_cloning``). It passed every step to the detailed route:
setup went from -82.9 to -32.1 ps at SS (283 cells resized), and hold repair added 798 HB4xp67 delay cells
and met hold with its 10 ps margin at both corners (-119.6 ps at FF before). 4,325 nets were stripped and
routed again; the router's first pass stopped after 817 s with DRT-1231 (the scan-enable pin of
``u_target_registers.entry_target[4][29]_reg`` without an access point), and the stage stripped that net to
route again. The run was stopped there to free memory (22.9 GB at four threads) for the next trial.

``eco-t2`` (three threads) put a clock step in front of the repairs: every clock net whose clock pins see an
edge slower than 55 ps at either flow corner, on the routed parasitics, gets a ``BUFx12`` where those pins are,
in up to three rounds. Its first form also buffered nets whose loads are the tree's own buffers:

.. list-table::
   :header-rows: 1

   * - Figure (flow corners, routed parasitics; new nets on estimates)
     - before
     - every slow clock net
     - clock pins only
   * - Clock nets buffered in rounds 1 / 2 / 3, buffers
     - 
     - 57 / 11 / 1, 83
     - 30 / 2 / 0, 35
   * - Setup at SS
     - -82.9 ps (175 endpoints)
     - -137.6 ps (304)
     - -82.9 ps (174)
   * - Hold at FF / SS
     - -119.6 / -107.4 ps (410)
     - -83.9 / -116.5 ps (792)
     - -68.4 / -39.1 ps (385)
   * - Pins over 320 ps
     - 68
     - 6
     - 6

Buffering the balance buffers' nets sped the SRAM branches up (``clknet_balance_493``, one SRAM feed
driven from 100 um away, had a 216 ps edge), and the worst setup moved to the SRAM address pins
(``u_direction.u_bimodal_high.u_macro/addr_in[6]``). The sign-off limit of 60 ps applies to the clock pins of
registers, clock gates and macros, so the committed step buffers only those and leaves the tree's
buffers on their nets. An earlier version that saw no register clock pin at all (it matched pins by escaped
names and took only signal pins as loads) buffered 30 nets of tree buffers with 52 cells and read the same
-137.6 ps of setup, with hold at -131.5 ps at FF.

Short outline: global route
---------------------------

``route-18s`` ran the routing stage of the committed flow on ``cts-18s`` (``OUTLINE=short``, ten threads,
``ROUTE_TIMING_GATE=0``), with the pocket of branch commit ``84794fa`` applied to the working tree, since
its stage hashes then matched the trial's databases. The first global route spent its 30 rip-up rounds
without clearing its overflow, then dropped the clock nets' non-default rules one net at a time (GRT-0273)
and started its rounds again after each; it was stopped 20 minutes in, as ``route-16s`` had been.

The same global route with two rip-up rounds, the routing stage's layers and derating, and overflow kept
(a diagnostic outside the flow, three to six threads, after the router had dropped every non-default rule)
gives each database's overflow and where it lies:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cts-18`` (base)
     - ``cts-18s``
     - ``cts-19s``
   * - Total overflow in the router's table; usage of the derated tracks
     - 328; 50.8%
     - 4,215; 60.3%
     - 6,115; 59.2%
   * - Overflow in the congestion report, all global cells
     - 318
     - 4,161
     - 6,074
   * - Overflow in x 0 to 40 um, y 0 to 45 um (west strip below the checkpoint macro)
     - 0
     - 2,023
     - 0
   * - Overflow in x 60 to 120 um (centre channel and the columns beside it)
     - 225
     - 1,156
     - 4,449
   * - Cells in x 0 to 40 um, y 0 to 45 um after the tree
     - 536 um2
     - 694 um2
     - 339 um2

In ``cts-18s`` the tree's hold cells for the west-facing pins of global-history macro 0 filled the west
strip. ``cts-19s`` (``place-19s`` and ``cts-19s``, eight threads in a separate build folder, a trial not in the
flow) capped that strip at half density in global placement as well: the strip cleared, the tree stage's
setup improved from -210.9 to -81.6 ps at SS (hold -17.1 ps at FF, 3,906 hold cells, largest legalization move
18.2 um), but the logic moved into the centre channel and the overflow rose to 6,115, 4,449 of it in the centre. The short outline's
demand on the tracks is 10 to 12% above the base's on 5% fewer tracks, so moving cells from one area to
another does not route it. These are the third and fourth attempts on the short outline's routability
(after ``route-16s``), and the short outline has no route.
