==========
Run record
==========

Every placement run below was made with the project's own flow (``make place``) at four threads, at the SS
corner with 5% OCV, 10% derate on the macros and 35 ps setup uncertainty, ideal clocks, scan flops swapped in
and clock gates in place. The ``cts`` runs time the built tree with propagated clocks at SS and FF, and
``cts-7`` ran at eight threads and ``cts-9`` at six. The ``cts-7`` overflow of 3,565 is that of its
global route (twenty rip-up rounds) in ``make route``. Slack figures rest on typical-only SRAM views derated by 10%, so they are
estimates. The DRC column of the ``route`` runs gives the router's own markers, and for ``route-12`` the findings
of the kit's deck and the shorts of LVS in its whole sign-off run.

.. list-table::
   :header-rows: 1

   * - Run
     - TargetEntries
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
     - SLVT share
   * - ``synth-1``
     - 16
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 5,288.1
     - 42,028
     - 0%
   * - ``synth-2``
     - 24
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 5,816.4
     - 45,578
     - 0%
   * - ``place-1``
     - 16
     - detailed placement
     - -98.2
     - -79,353.7
     - not run
     - not run
     - not run
     - 6,292.5
     - 47,149
     - 3.78%
   * - ``place-2``
     - 16
     - detailed placement
     - -63.3
     - -13,835.9
     - not run
     - not run
     - not run
     - 6,182.4
     - 45,467
     - 7.06%
   * - ``place-3``
     - 16
     - detailed placement
     - -327.4
     - -370,534.6
     - not run
     - not run
     - not run
     - 6,435.9
     - 44,985
     - 7.97%
   * - ``place-4``
     - 16
     - detailed placement
     - -136.8
     - -111,453.2
     - not run
     - not run
     - not run
     - 6,891.8
     - 50,218
     - 9.92%
   * - ``place-5``
     - 24
     - detailed placement
     - +2.5
     - 0
     - not run
     - not run
     - not run
     - 6,895.5
     - 48,564
     - 7.13%
   * - ``place-6``
     - 24
     - detailed placement
     - -353.3
     - -423,086.3
     - not run
     - 274,467
     - not run
     - 7,256.5
     - 50,562
     - 9.51%
   * - ``place-7``
     - 24
     - detailed placement
     - +4.1
     - 0
     - not run
     - 1,254
     - not run
     - 6,989.2
     - 48,200
     - 5.62%
   * - ``place-8``
     - 24
     - detailed placement
     - +3.3
     - 0
     - not run
     - 1,404
     - not run
     - 7,081.1
     - 49,374
     - 5.00%
   * - ``place-9``
     - 24
     - detailed placement
     - +4.0
     - 0
     - not run
     - 2,071
     - not run
     - 7,122.0
     - 49,419
     - 5.23%
   * - ``cts-7``
     - 24
     - clock tree and repair, global route
     - -227.3
     - -832.6
     - +9.6 (SS), +1.4 (FF)
     - 3,565
     - not run
     - not counted
     - 59,300
     - 5.27%
   * - ``cts-8``
     - 24
     - clock tree (repair stopped)
     - -324.9
     - -19,130.5
     - -155.4 (SS), -126.6 (FF)
     - not run
     - not run
     - not counted
     - not counted
     - not counted
   * - ``cts-9``
     - 24
     - clock tree (before repair)
     - -367.6
     - -20,553.0
     - -161.4 (SS), -120.7 (FF)
     - not run
     - not run
     - not counted
     - not counted
     - not counted
   * - ``place-10``
     - 24
     - detailed placement
     - -10.8
     - -10.8
     - not run
     - not run
     - not run
     - 7,109.6
     - 49,163
     - 5.02%
   * - ``cts-10``
     - 24
     - clock tree (stopped after the tree)
     - -308.9
     - -23,679.3
     - -152.7 (SS), -125.0 (FF)
     - not run
     - not run
     - not counted
     - not counted
     - not counted
   * - ``place-11``
     - 24
     - detailed placement
     - +4.8
     - 0
     - not run
     - not run
     - not run
     - 6,997.1
     - 48,185
     - 5.27%
   * - ``cts-11``
     - 24
     - clock tree and repair
     - -16.4
     - -88.3
     - +8.1 (SS), +6.5 (FF)
     - 0 (in ``route-11``)
     - not run
     - not counted
     - not counted
     - not counted
   * - ``place-12``
     - 24
     - detailed placement
     - +1.7
     - 0
     - not run
     - not run
     - not run
     - 6,993.0
     - 48,115
     - 5.39%
   * - ``cts-12``
     - 24
     - clock tree and repair
     - -2.2
     - -2.2
     - +0.5 (SS), +2.3 (FF)
     - not run
     - not run
     - not counted
     - not counted
     - not counted
   * - ``route-11``
     - 24
     - detailed route, stopped at 20% of its second iteration
     - -157.3 (global routes, after repair)
     - -16,701.6
     - -72.1 (SS), -80.9 (FF)
     - 0
     - 51,273 markers after the first iteration
     - not counted
     - not counted
     - not counted
   * - ``route-12a``
     - 24
     - detailed route, stopped 15 minutes into its second iteration
     - -169.8 (global routes, no repair)
     - -23,716.9
     - -31.9 (SS), -60.7 (FF), global routes
     - 0
     - 30,458 markers after the first iteration
     - not counted
     - not counted
     - not counted
   * - ``route-12``
     - 24
     - detailed route (two iterations), fill, GDS, whole sign-off run
     - -268.5
     - -49,380
     - -36.3 (SS), -71.4 (FF)
     - 0
     - 8,346 router markers; 572 deck findings, 328 LVS shorts
     - 7,815.2
     - 56,879 standard cells
     - 4.96%
   * - ``place-15``
     - 24
     - detailed placement
     - -20.7
     - not counted
     - -18.8 (FF)
     - not run
     - not run
     - 7,239.1
     - 50,199
     - 5.44%
   * - ``cts-15``
     - 24
     - clock tree and repair
     - -336.5
     - not counted
     - -2.8 (FF)
     - not run
     - not run
     - not counted
     - 54,968 (50,199 and 4,769 hold cells), balance buffers not counted
     - not counted
   * - ``route-15``
     - 24
     - global route, one detailed iteration (trial), fill, GDS, whole sign-off run
     - -337.4
     - not counted
     - -117.1 (SS), -121.9 (FF)
     - 0
     - 34,001 markers after the first iteration; deck findings open (M4.AUX.3 447 and more), 997 LVS shorts
     - 8,083.1
     - not counted
     - not counted
   * - ``place-16``
     - 24
     - detailed placement
     - -20.7
     - -20.7
     - -18.8 (FF)
     - not run
     - not run
     - 7,239.1
     - 50,199
     - 5.44%
   * - ``cts-16``
     - 24
     - clock tree and repair
     - -72.3
     - -489.6
     - -5.2 (FF), +3.9 (SS)
     - not run
     - not run
     - not counted
     - not counted (4,769 cells from hold repair)
     - not counted
   * - ``route-16a``
     - 24
     - global route and repair, stopped by GRT-0229 in the incremental global route
     - -290.0 (global routes, before repair)
     - -13,354.0
     - -162.5 (SS), -158.5 (FF), global routes
     - 0 (first global route)
     - not run
     - not counted
     - not counted
     - not counted
   * - ``route-16``
     - 24
     - global route, repair, second global route, detailed route (trial past the gate), 64 iterations; no routed database
     - -72.3 (routed, flow extraction); -114.4 on global routes after repair
     - -2,443.9
     - -29.0 (SS), -34.5 (FF), routed, flow extraction
     - 0
     - 5 router markers after 64 iterations, all at the macro stack seams; 35,811 after the first
     - not counted
     - not counted
     - not counted
   * - ``place-16s`` (short)
     - 24
     - detailed placement
     - -22.3
     - -25.1
     - -19.5 (FF)
     - not run
     - not run
     - 7,268.2
     - 50,371
     - 5.46%
   * - ``cts-16s`` (short)
     - 24
     - clock tree and repair
     - -199.4
     - -3,141.3
     - -12.1 (FF), +10.3 (SS)
     - not run
     - not run
     - not counted
     - not counted (3,953 cells from hold repair)
     - not counted
   * - ``cts-17``
     - 24
     - clock tree (long tree nets moved) and repair
     - -93.8
     - -757.1
     - -5.3 (FF), +9.9 (SS)
     - not run
     - not run
     - not counted
     - not counted (4,600 cells from hold repair)
     - not counted
   * - ``route-17g``
     - 24
     - global route, repair, second global route (trial, no detailed route)
     - -208.7 (global routes, after repair)
     - -9,564.9
     - -17.2 (SS), -27.3 (FF), global routes
     - 0
     - not run
     - not counted
     - not counted
     - not counted
   * - ``place-18``
     - 24
     - detailed placement (macro stacks a grid step apart)
     - +2.6
     - 0
     - not counted
     - not run
     - not run
     - 7,275.4
     - 50,467
     - 5.99%
   * - ``cts-18``
     - 24
     - clock tree and repair
     - -86.1
     - -740.5
     - +3.5 (FF), +8.8 (SS)
     - not run
     - not run
     - not counted
     - not counted (4,782 cells from hold repair)
     - not counted
   * - ``cts-19t``
     - 24
     - clock tree with the builder's buffer distance, and repair (trial)
     - -49.7
     - -406.4
     - -9.7 (FF), +8.8 (SS)
     - not run
     - not run
     - not counted
     - not counted (4,873 cells from hold repair)
     - not counted
   * - ``cts-20t``
     - 24
     - clock tree with clock wires over 40 um buffered, repair, first global route (trial, stopped)
     - -393.9 (first global route)
     - -49,414
     - -210.5 (FF), global routes
     - 0
     - not run
     - not counted
     - not counted (4,600 cells from hold repair)
     - not counted
   * - ``place-18s`` (short)
     - 24
     - detailed placement (north-west corner at half density, trial)
     - +2.3
     - 0
     - -19.0 (FF)
     - not run
     - not run
     - 7,236.6
     - 50,153
     - 5.29%
   * - ``cts-18s`` (short)
     - 24
     - clock tree and repair
     - -210.9
     - -4,397.7
     - +4.6 (FF), +1.2 (SS)
     - not run
     - not run
     - not counted
     - not counted (4,216 cells from hold repair)
     - not counted
   * - ``route-18``
     - 24
     - routed with no marker, finish without repair after routing, whole sign-off run
     - -94.8 (sign-off)
     - -4,131
     - -119.6 (FF), -114.7 (TT), -107.4 (SS)
     - 0
     - 0 router markers; deck and LVS clean
     - 8,188.4
     - 57,301
     - 6.26%
   * - ``eco-t1``
     - 24
     - post-route repair on ``route-18``, sizing-only setup repair (trial, stopped in its detailed route)
     - -32.1 (flow, before rerouting)
     - -263.5
     - +10.0 (FF), +10.1 (SS), before rerouting
     - not run
     - not run
     - not counted
     - not counted (798 hold cells added)
     - not counted
   * - ``eco-t2``
     - 24
     - post-route clock step on ``route-18`` (trial, stopped after its repairs)
     - -32.1 (flow, before rerouting)
     - -228.2
     - +10.0 (FF), +10.1 (SS), before rerouting
     - not run
     - not run
     - not counted
     - not counted (35 clock buffers, 749 hold cells added)
     - not counted
   * - ``eco-18``
     - 24
     - post-route repair of ``route-18`` (clock step, sizing, hold), routed with no marker, whole sign-off run
     - -124.9 (sign-off)
     - -8,274
     - -51.9 (FF), -30.8 (TT), -13.1 (SS)
     - 0
     - 0 router markers; deck and LVS clean
     - 8,278.1
     - 58,096
     - 6.53%
   * - ``eco2-18``
     - 24
     - second repair round on ``eco-18`` (clock pin groups, wire buffers, sizing, hold), routed with no marker after 22 passes, whole sign-off run
     - -158.2 (sign-off; -70.8 on the stage's estimates before rerouting)
     - -11,130
     - -71.3 (FF), -70.3 (TT), -65.0 (SS)
     - 0
     - 0 router markers; deck and LVS clean
     - 8,325.8
     - 58,346
     - 7.08%
   * - ``route-18s`` (short)
     - 24
     - first global route (stopped: overflow after 30 rip-up rounds)
     - not reached
     - not reached
     - not reached
     - 4,215 (two rounds, diagnostic)
     - not run
     - not counted
     - not counted
     - not counted
   * - ``place-19s`` (short)
     - 24
     - detailed placement (west strip and north-west corner at half density, trial)
     - -14.6
     - -14.6
     - -19.7 (FF)
     - not run
     - not run
     - 7,252.8
     - 50,241
     - 5.27%
   * - ``cts-19s`` (short)
     - 24
     - clock tree and repair
     - -81.6
     - -898.4
     - -17.1 (FF), +9.6 (SS)
     - 6,115 (two rounds, diagnostic)
     - not run
     - not counted
     - not counted (3,906 cells from hold repair)
     - not counted
   * - ``place-21``
     - 24
     - detailed placement (``place-18`` rebuilt from an empty build folder)
     - +2.6
     - 0
     - not counted
     - not run
     - not run
     - 7,275.4
     - 50,467
     - 5.99%
   * - ``cts-21``
     - 24
     - clock tree and repair (LVT tree buffers, stopped in its first global route)
     - -86.1
     - -740.5
     - +3.5 (FF), +8.8 (SS)
     - not run
     - not run
     - not counted
     - not counted (4,782 cells from hold repair)
     - not counted
   * - ``cts-22t``
     - 24
     - clock tree without the builder's insertion delay (trial, tree only)
     - -239.2 (before repair)
     - -17,301.2
     - -74.4 (FF), before repair
     - not run
     - not run
     - not counted
     - not counted (1,825 balance buffers)
     - not counted
   * - ``cts-23t``
     - 24
     - clock tree without the builder's insertion delay, SLVT buffers (trial, tree only)
     - -213.1 (before repair)
     - -12,091.3
     - -81.4 (FF), before repair
     - not run
     - not run
     - not counted
     - not counted (1,573 balance buffers)
     - not counted
   * - ``cts-24``
     - 24
     - clock tree in SLVT buffers and repair
     - -31.2
     - -208.4
     - +2.1 (FF), +13.3 (SS)
     - not run
     - not run
     - not counted
     - not counted (4,610 cells from hold repair)
     - not counted
   * - ``route-24``
     - 24
     - global routes and repair, detailed route stopped in its fifth iteration at the session's end
     - -126.7 (second global route)
     - -5,410.2
     - -35.6 (FF), -25.3 (SS), second global route
     - 0
     - 1,081 router markers after the fourth iteration (stopped)
     - not counted
     - not counted
     - not counted
   * - ``route-25``
     - 24
     - detailed route of ``route-24``'s global routes, stopped in its eleventh iteration at the session's end
     - not measured (no routed database)
     - not measured
     - not measured
     - 0
     - 242 router markers after the tenth iteration (stopped)
     - not counted
     - not counted
     - not counted
   * - ``route-26``
     - 24
     - detailed route of ``route-24``'s global routes with iteration snapshots, stopped at the session's end
     - -106.5 (snapshot after the fifth iteration, flow's extraction)
     - -3,326.3 (same)
     - -24.0 (FF), -2.3 (SS), same snapshot
     - 0
     - 242 router markers after the tenth iteration (stopped; its snapshot is kept for a resume)
     - not counted
     - not counted
     - not counted
   * - ``route-27``
     - 24
     - plain resume of ``route-26``'s detailed route from its snapshot after the tenth iteration
     - not measured (no new snapshot)
     - not measured
     - not measured
     - 0
     - 1,149 router markers after each of two incremental iterations; stopped with DRT-1231 in the third
     - not counted
     - not counted
     - not counted
   * - ``route-28``
     - 24
     - single-step resume of ``route-26``'s detailed route from the same snapshot, stopped by its time budget
     - -106.6 (snapshot after iteration 12, flow's extraction)
     - -3,466.3 (same)
     - -24.7 (FF), -1.4 (SS), same snapshot
     - 0
     - 97 router markers after iteration 12 (its snapshot is kept for a resume)
     - not counted
     - not counted
     - not counted
   * - ``synth-29``
     - 24
     - synthesis of the mended RTL (commit ``e5d0f00``)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 6,304.0
     - 47,739
     - not counted
   * - ``place-29``
     - 24
     - detailed placement
     - +1.9
     - 0
     - not counted
     - not run
     - not run
     - 7,304.4
     - 51,385
     - 5.78%
   * - ``cts-29``
     - 24
     - clock tree and repair (SLVT tree buffers)
     - -106.6
     - -4,101.4
     - -8.4 (FF), +11.4 (SS)
     - not run
     - not run
     - not counted
     - not counted (4,486 cells from hold repair)
     - not counted
   * - ``route-29``
     - 24
     - global route, stopped while dropping clock non-default rules after 114 rip-up rounds
     - not reached
     - not reached
     - not reached
     - not cleared
     - not run
     - not counted
     - not counted
     - not counted
   * - ``route-29t``
     - 24
     - global route and repair, trial with overflow kept and the rules taken off
     - -386.8 (second global route)
     - -47,977.2
     - -205.6 (FF), -164.0 (SS)
     - 155 in 148 cells (35 before repair)
     - not run
     - not counted
     - not counted
     - not counted
   * - ``place-29s``
     - 24
     - detailed placement, short outline (18 rows removed)
     - -1.8
     - -2.0
     - not counted
     - not run
     - not run
     - 7,327.7
     - 51,582
     - 6.04%
   * - ``cts-29s``
     - 24
     - clock tree and repair, short outline
     - -67.6
     - -715.1
     - +5.0 (FF)
     - not run
     - not run
     - not counted
     - not counted (3,874 cells from hold repair)
     - not counted
   * - ``route-29s``
     - 24
     - global route, short outline, stopped while dropping clock non-default rules after 51 rip-up rounds
     - not reached
     - not reached
     - not reached
     - not cleared
     - not run
     - not counted
     - not counted
     - not counted
   * - ``route-29st``
     - 24
     - global route, short outline, trial with overflow kept and the rules taken off
     - -154.0 (first global route)
     - -24,662.5
     - -252.7 (FF)
     - 503 in 469 cells (first global route)
     - not run
     - not counted
     - not counted
     - not counted
   * - ``synth-30``
     - 24
     - synthesis of the present RTL (commit ``6882b03``)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 6,346.6
     - 48,293
     - not counted
   * - ``place-30``
     - 24
     - detailed placement
     - +1.5
     - 0
     - not counted
     - not run
     - not run
     - 7,366.9
     - 52,240
     - 6.42%
   * - ``cts-30``
     - 24
     - clock tree and repair (SLVT tree buffers)
     - -178.2
     - -6,115.7
     - -18.2 (FF), +10.0 (SS)
     - not run
     - not run
     - not counted
     - not counted (4,486 cells from hold repair)
     - not counted
   * - ``route-30t``
     - 24
     - global route and repair, trial with overflow kept and the rules taken off
     - -237.7 (second global route)
     - -30,968.8
     - -73.1 (FF), -129.4 (SS)
     - 111 (79 before repair)
     - not run
     - not counted
     - not counted
     - not counted
   * - ``route-30g``
     - 24
     - global route with M4 derated 10% and M6 0%, the rules kept; stopped on its overflow
     - not reached
     - not reached
     - not reached
     - 48 (router's total after 30 rounds)
     - not run
     - not counted
     - not counted
     - not counted
   * - ``route-30a``
     - 24
     - detailed route of ``route-30t``'s global routes, two iterations (trial)
     - -212.7 (flow's extraction)
     - -17,517.3
     - -49.5 (FF), -83.9 (SS)
     - 111 (``route-30t``)
     - 10,452 router markers
     - not counted
     - not counted
     - not counted
   * - ``route-30``
     - 24
     - detailed route of ``route-30t``'s global routes, whole schedule
     - -214.6 (flow's extraction)
     - -16,756.0
     - -50.0 (FF), -86.0 (SS)
     - 111 (``route-30t``)
     - 0 router markers after 13 iterations (47 min)
     - not counted
     - not counted
     - not counted
   * - ``eco-30``
     - 24
     - post-route repair of ``route-30`` as committed, its 6,007 changed nets routed again
     - -645.9 (flow's extraction)
     - -241,023.9
     - -384.8 (FF), -349.0 (SS)
     - n/a
     - 0 router markers
     - not counted
     - not counted
     - not counted
   * - ``fin-30``
     - 24
     - finish of ``route-30`` without the post-route repair, whole sign-off run
     - -195.0
     - -15,890
     - -50.0 (FF), -86.0 (SS)
     - 111 (``route-30t``)
     - 0 router markers; deck and LVS clean
     - 8,375.2
     - 59,957
     - 10.64%
   * - ``place-30s``
     - 24
     - detailed placement, short outline (18 rows removed)
     - +0.7
     - 0
     - not counted
     - not run
     - not run
     - 7,350.3
     - 51,920
     - 5.88%
   * - ``cts-30s``
     - 24
     - clock tree and repair, short outline
     - -76.7
     - -836.1
     - +1.5 (FF), +21.4 (SS)
     - not run
     - not run
     - not counted
     - not counted (3,764 cells from hold repair)
     - not counted
   * - ``route-30st``
     - 24
     - global route and repair, short outline, trial with overflow kept and the rules taken off
     - -233.6 (second global route)
     - -24,047.3
     - -25.1 (FF), -6.3 (SS)
     - 555 (522 before repair)
     - not run
     - not counted
     - not counted
     - not counted
   * - ``route-30s``
     - 24
     - detailed route of ``route-30st``'s global routes, short outline, whole schedule
     - -178.0 (flow's extraction)
     - -13,436.8
     - -21.6 (FF), -9.4 (SS)
     - 555 (``route-30st``)
     - 0 router markers after 22 iterations (1 h 55 min)
     - not counted
     - not counted
     - not counted
   * - ``fin-30s``
     - 24
     - finish of ``route-30s`` without the post-route repair, whole sign-off run
     - -178.0
     - -13,450
     - -19.9 (FF), -8.4 (SS)
     - 555 (``route-30st``)
     - 0 router markers; deck and LVS clean
     - 8,247.3
     - 58,539
     - 9.77%
   * - ``synth-31``
     - 24
     - synthesis of the mended RTL (commit ``cd5a316``)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 6,352.9
     - 48,204
     - not counted
   * - ``place-31``
     - 24
     - detailed placement, die from the netlist (241.812 x 119.070 um)
     - +1.5
     - 0
     - not counted
     - not run
     - not run
     - 7,374.9
     - 52,012
     - 5.38%
   * - ``cts-31``
     - 24
     - clock tree and repair (skew 74.4 ps SS, 63.9 ps FF)
     - -168.2
     - -5,500.5
     - +6.3 (FF), +11.5 (SS)
     - not run
     - not run
     - not counted
     - not counted (4,842 cells from hold repair)
     - not counted
   * - ``place-31s``
     - 24
     - detailed placement, short outline
     - +2.2
     - 0
     - not counted
     - not run
     - not run
     - 7,373.4
     - 51,945
     - 5.76%
   * - ``cts-31s``
     - 24
     - clock tree and repair, short outline (skew 73.5 ps SS, 64.0 ps FF)
     - -42.6
     - -275.9
     - +6.0 (FF), +10.4 (SS)
     - not run
     - not run
     - not counted
     - not counted (3,983 cells from hold repair)
     - not counted
   * - ``route-31``
     - 24
     - global route, repair, second global route and detailed route (committed defaults)
     - -150.5 (routed, flow extraction); -180.1 (second global route)
     - -14,097.5
     - -65.3 (FF), -62.0 (SS)
     - 0 (first global route), 3 (second)
     - 0 router markers after 10 iterations
     - not counted
     - not counted
     - not counted
   * - ``fin-31``
     - 24
     - finish of ``route-31`` (post-route repair off by default), whole sign-off run
     - -107.7
     - -11,960
     - -65.3 (FF), -62.0 (SS)
     - 3 (``route-31``)
     - 0 router markers; deck and LVS clean
     - 8,363.5
     - 59,550
     - 8.87%
   * - ``route-31s``
     - 24
     - global route, repair, second global route; detailed route stopped (175 markers after 14 iterations)
     - -207.6 (second global route)
     - -26,866.2
     - -108.5 (FF), -56.2 (SS), second global route
     - 109 (first global route), 70 (second)
     - 175 router markers (stopped)
     - not counted
     - not counted
     - not counted
   * - ``route-31s2``
     - 24
     - detailed route again from ``route-31s``'s global routes at twelve threads; stopped in iteration 15
     - not measured
     - not measured
     - not measured
     - 70 (``route-31s``)
     - 159 router markers after iteration 14 (stopped)
     - not counted
     - not counted
     - not counted
   * - ``route-31s3``
     - 24
     - detailed route for 14 iterations with its markers kept
     - -182.1 (routed, flow extraction)
     - -18,863.6
     - -82.7 (FF), -28.4 (SS)
     - 70 (``route-31s``)
     - 175 router markers (kept)
     - not counted
     - not counted
     - not counted
   * - ``fin-31s``
     - 24
     - finish of ``route-31s3`` (post-route repair off by default), whole sign-off run
     - -185.4
     - -18,930
     - -82.7 (FF), -28.4 (SS)
     - 70 (``route-31s``)
     - 215 routing markers, 6 deck markers, 29 shorts
     - 8,367.7
     - 59,487
     - 11.08%

Cell counts of the synthesis runs are mapped standard cells before scan swap and placement buffering.
Cell counts of the placement runs include the buffers and resized cells that repair added, and the tap
cells. The records of the runs that decided something are in this folder. ``place-5`` ran on the RTL of commit
``fcc20e1``. ``place-6`` repeats it on the committed RTL, which adds the hint and retire tie order in the
update path, and misses by 353 ps on the return-stack push (see the placement record). ``place-7`` and
``place-8`` use the floorplan of the congestion record. ``place-7`` ran on the restructured RTL before the
walk's use-counter fix and the Icarus rewrite (see the restructure record), ``place-8`` on the RTL of commit
``58950b5``, and ``place-9`` on the committed RTL, which also takes the predict gate's free term from both
retire outcomes. Overflow is the total of a global route with the platform's 25% derating and three rip-up rounds
(``make congestion``; ten rounds for ``place-6``). ``place-10`` ran on commit ``ea55eb4`` and ``place-11``
on ``b7c4685``, the frozen RTL (see the enables record). ``cts-10`` used the previous tree script and was
stopped after its tree, and ``cts-11`` the trunk-and-free-branch tree of the clock-tree record. The
``cts-11`` overflow is that of the global route in ``route-11``, with 15% derating on M4, 10% on M6, 25% on
the other signal layers and thirty rip-up rounds. ``place-12`` and ``cts-12`` took the frozen RTL through
the synthesis of the idle-power record and the tree script of its second step, in a separate build folder.
``route-12a`` and ``route-12`` route ``cts-12`` with the flow of commit ``3ccde23`` and the settings of the
routing record (M2 and M3 derated hardest, no repair after global or detailed routing); ``route-12`` ran at
fourteen threads, and its slack, hold and DRC figures are those of its whole sign-off run. Its cell count
is that of ``make check-slvt`` on the final database (standard cells without taps, fill and macros). ``place-15``, ``cts-15`` and ``route-15`` ran at twelve threads on commit ``1b06f07`` (``route-15``: the flow
of commit ``e0c70de`` with ``ROUTE_ALLOW_VIOLATIONS=1 ROUTE_REPAIR=0 ROUTE_END_ITERATION=0``); their figures are
those of the closure record, and ``route-15``'s slack, hold and cell area those of its whole sign-off run. ``place-16``,
``cts-16``, ``route-16a`` and ``route-16`` ran at twelve threads from an empty build folder (``place-16`` and
``cts-16`` on commit ``77db62a``, ``route-16a`` on ``c4d829f`` and ``route-16`` on ``3033031``, both routes with
``ROUTE_TIMING_GATE=0``). ``place-16s`` and ``cts-16s`` are the short outline (``OUTLINE=short``) at three
threads, with the widened last legalization of ``flow/settings.tcl``; ``cts-17``, the tree trial
``cts-17t`` and ``route-17g`` add the move of long-net tree buffers of branch commit ``5393fa2``, which is not in
the committed flow, to ``cts-16``'s inputs (three, two and three threads). Their records are in the closure record. ``place-18`` ran the floorplan with the
macro stacks a grid step apart (commit ``b1b1ceb``) at eight threads in a separate build folder. ``cts-18`` and
``route-18`` took it on through the committed flow of commit ``17da833`` at twelve threads
(``ROUTE_TIMING_GATE=0``), and ``make finish`` with ``ROUTE_REPAIR_ROUTED=0`` wrote its final database for
the whole sign-off run, whose figures the row gives. ``cts-19t`` ran the tree stage of branch commit ``a221612`` (the builder's
``-distance_between_buffers 40``) on ``place-18`` at three threads. ``cts-20t`` ran the tree stage of branch commit ``93793d4`` and the routing stage up to its first global route
on ``place-18`` at twelve threads. ``place-18s`` and ``cts-18s`` are the short
outline on ``place-18``'s floorplan with branch commit ``84794fa`` (the north-west corner capped at half density),
at three threads. Their records are in the closure record. ``eco-t1`` and ``eco-t2`` ran copies of the post-route
stage script on ``route-18``'s routed block outside the flow, at four and three threads: ``eco-t1`` with the
setup repair of commit ``c7eae57`` alone, ``eco-t2`` with its clock step as committed (the closure record
gives the earlier forms); their figures are the flow's own timing before the changed nets were
routed again. ``route-18s`` ran the routing stage on ``cts-18s`` at ten threads and was stopped in its first
global route; ``place-19s`` and ``cts-19s`` ran the short outline with branch commit ``c1d0a4f`` (the west strip
below the checkpoint macro capped too) at eight threads in a separate build folder. The overflow of the short
outline's rows is that of a global route with two rip-up rounds and overflow kept, outside the flow. Their
records are in the closure record. ``eco-18`` is ``make finish`` on commit ``c7eae57`` at twelve threads
(``ROUTE_TIMING_GATE=0``, the post-route repair on), from ``route-18``'s routed block; its figures are those
of its whole sign-off run. ``eco2-18`` is ``make eco2`` on commit ``a75c12b`` at twelve threads from
``eco-18``'s routed and extracted block, run again to its end (``ROUTE_TIMING_GATE=0``), then ``make finish``
and the whole sign-off run; its figures are those of that run (closure record, step 5).
``place-21`` and ``cts-21`` are ``make route`` on commit ``2d07dce`` at twelve threads from an empty build folder on
a new machine; they repeat ``place-18`` and ``cts-18`` in every figure, and the routing stage was stopped in its
first global route. ``cts-22t``, ``cts-23t`` and ``cts-24`` ran the tree stage of that commit on ``place-21``'s
database outside ``make``: the first two with ``CTS_TREE_ONLY=1`` at two threads (their figures are those before
repair), ``cts-24`` whole at three threads. ``route-24`` is ``make route`` on commit ``fef2a68`` at twelve threads
(``ROUTE_TIMING_GATE=0``) from ``cts-24``'s database, which was put in the build folder with the stage's stamp
(closure record, step 6). ``route-25`` is ``make route`` on commit ``98598f9`` at twelve threads (``ROUTE_TIMING_GATE=0``), the
detailed stage alone, from ``route-24``'s global-route database, which was kept in the build folder with the
new global stage's stamp (closure record, step 7). ``route-26`` is ``make route`` on commit ``b9663c8`` at fourteen threads
(``ROUTE_TIMING_GATE=0``) from the same global-route database, with the router's snapshot after every
iteration; its timing columns are ``scripts/snapshot_timing.tcl`` on the snapshot after the fifth iteration
(587 markers), not a finished route (closure record, step 8). ``route-27`` is ``make route ROUTE_RESUME=1`` on commit ``3ced954`` at
fourteen threads from ``route-26``'s snapshot after its tenth iteration; ``route-28`` is the same on commit
``15d79f1`` (the resume in the router's single steps, ``ROUTE_RESUME_MINUTES=180``), whose timing columns are
``scripts/snapshot_timing.tcl`` on its snapshot after iteration 12 (97 markers), not a finished route (closure
record, step 9).

``synth-29`` to ``cts-29`` are ``make route-global`` on commit ``30119a1`` (the mended RTL, whose last RTL
change is commit ``e5d0f00``) at ten threads from an empty build folder, with ``ROUTE_TIMING_GATE=0``;
``place-29s`` and ``cts-29s`` are ``make OUTLINE=short cts`` on the same commit at four threads, with 18 rows
removed. Both global routes (``route-29`` and ``route-29s``) left overflow after the stage's 30 rip-up
rounds and went on dropping the clock nets' non-default rules one net at a time, and were stopped; the
trials ``route-29t`` and ``route-29st`` are the same stage with ``ROUTE_ALLOW_VIOLATIONS=1`` (the rules taken
off first, overflow kept) on commit ``487da7a`` (closure record, step 10). ``synth-30`` to ``route-30t`` are
``make route-global ROUTE_ALLOW_VIOLATIONS=1`` on commit ``6882b03`` (the present RTL) at eight threads in a
separate build folder. ``route-30g`` is ``make route-global`` with the derating of its row on ``cts-30``'s database, in a copy of
that folder at eight threads. ``route-30a``, ``route-30`` and ``eco-30`` are ``make route`` and ``make finish`` on
commit ``bdc7909`` (no flow, constraint or RTL change since ``6882b03``) with ``ROUTE_ALLOW_VIOLATIONS=1
ROUTE_TIMING_GATE=0`` at ten threads, from ``route-30t``'s global-route database (``route-30a`` with
``ROUTE_END_ITERATION=1``); ``fin-30`` is ``make finish ROUTE_REPAIR_ROUTED=0`` with the same settings at four
threads, and its slack, hold, DRC, area and cell columns are those of its whole sign-off run and ``make
check-slvt``. ``place-30s`` to ``route-30st`` are ``make OUTLINE=short`` on the same commit at four threads, the
global route with ``ROUTE_ALLOW_VIOLATIONS=1 ROUTE_TIMING_GATE=0``, and ``route-30s`` is ``make OUTLINE=short route`` with the same settings at ten threads; ``fin-30s`` is ``make OUTLINE=short finish ROUTE_REPAIR_ROUTED=0`` on commit ``ea0a3ec`` at twelve threads, and its slack, hold, DRC, area and cell columns are those of its whole sign-off run and ``make check-slvt`` (closure record, step 11). ``synth-31`` to ``fin-31`` and ``place-31s`` to
``fin-31s`` are ``make`` with the committed defaults on commit ``cd5a316`` from an empty build folder: placement,
tree and global route at seven threads for each outline side by side, the detailed routes at eight threads one
after the other, and the finish stages at six; the ``fin`` rows' slack, hold, DRC, area and cell columns are
those of their whole sign-off runs and ``make check-slvt`` (closure record, step 12). ``route-31s2`` is ``make OUTLINE=short route`` on the same
commit at twelve threads, and ``route-31s3`` and ``fin-31s`` are ``make OUTLINE=short route`` and ``make OUTLINE=short
finish`` with ``ROUTE_ALLOW_VIOLATIONS=1 ROUTE_END_ITERATION=13`` at twelve threads on commit ``3b7e5c1`` (the
flow of ``cd5a316`` with the global route's key mended), whose ``fin`` row comes from its whole sign-off run and
``make check-slvt`` (closure record, step 13).
