=============================
Dickite-BPU integration notes
=============================

``bpu`` is delivered as one hard block in the ASAP7 kit, built for a 1.25 ns clock at SS (0.63 V, 100 C),
which the routed block does not meet yet (see What was run). You place it as a macro, connect its signal pins
at its edges and its supplies on M9, and time it with the Liberty models or with its own netlist and
parasitics. Its ports, protocols and register map are in the Interface specification, and the design behind
them is in the Dickite-BPU specification.

Outlines
========

The block comes in two outlines built from one netlist. The base outline is the current stepping. The
short outline, for the next stepping, removes a strip of 18 rows (4.860 um, 4.08% of the block's height)
at the top and keeps everything else that you see from outside.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Base
     - Short
   * - die (width x height)
     - 241.812 x 119.070 um
     - 241.812 x 114.210 um
   * - core (origin 2.160, 2.160 um)
     - 237.492 x 114.750 um
     - 237.492 x 109.890 um
   * - north edge at y
     - 119.070 um
     - 114.210 um
   * - west, east and south pins
     - as built
     - exactly as in the base (layer, place and size)
   * - north pins
     - as built
     - same layer, x, size and order, on the lowered edge
   * - implementation
     - routed with no marker and finished without the post-route repair (``route-31``, ``fin-31``);
       not signed off
     - detailed route stopped after 14 iterations with 175 markers kept, then finished (``route-31s3``,
       ``fin-31s``); not signed off

The short outline places and routes the base outline's final netlist again. Only sizing, buffering and
the other changes of timing repair may differ from that netlist, and the pins keep their edges and order.
The ``[frozen]`` table of ``signoff/short.toml`` holds both against the base's final DEF (kinds ``logic``
and ``pin_order``). ``make check-pins`` compares the pins of both outlines' databases and fails when the
short outline's database is missing. On the short outline's floorplan of 17 rows removed against the routed base
it passed for all 440 signal pins. With the present strip, ``make check-floorplan`` finds the 440 pins of the
short floorplan at the base's recorded places, and ``make check-pins`` passes on the final databases of
``fin-31`` and ``fin-31s``.

Pins
====

Every signal pin is a 24 nm wide shape reaching 360 nm into the die, on a 48 nm track grid. The block's
constraints drive every input with ``BUFx4_ASAP7_75t_L`` and load every output as the table gives.

.. list-table::
   :header-rows: 1
   :widths: 9 27 7 7 22 14 14

   * - Edge
     - Ports
     - Pins
     - Layer
     - Span along the edge
     - External delay (max)
     - Output load
   * - north
     - ``ic_*`` (instruction cache, abutting)
     - 63
     - M5
     - x 60.012 to 179.052 um
     - 450 ps
     - 3 fF
   * - east
     - ``dec_*`` (decode)
     - 101
     - M4
     - y 46.524 to 108.924 um
     - 500 ps
     - 5 fF
   * - west
     - ``be_*`` (back end), inputs only
     - 172
     - M4
     - y 26.220 to 108.300 um
     - 650 ps
     - none
   * - south
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 19
     - M5
     - x 107.196 to 114.972 um
     - 650 ps
     - 5 fF
   * - south
     - ``reg_*`` on ``reg_clk``
     - 85
     - M5
     - x 116.316 to 132.444 um
     - 2,000 ps
     - 5 fF

West and east pins stay below the strip that the short outline removes. ``clk`` is at x 111.516 um and
``reg_clk`` at x 119.580 um on the south edge. Scan chains 0 to 6 are timed on ``clk`` and chain 7 on
``reg_clk``.

The external delay is what the chip may spend outside the block, and the minimum external delay is 0 on
every port. It is counted from the mean arrival of the port's clock at the block's registers, not from the
clock pin, so the SDC views name one register clock pin near that mean as the reference. In the routed base
block (``fin-31``) the mean arrival at SS is 405.2 ps for ``clk`` and 103.9 ps for ``reg_clk``. In
``shift`` every port has 2,000 ps at the 10 ns shift clock. ``rst_n`` and ``reg_rst_n`` are the exception in
both modes. They may change at any time, so they have no external-delay budget, and the block holds only the
path from each of them to its synchronizers within 1,250 ps.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Clock
     - ``func``
     - ``shift``
     - Notes
   * - ``clk``
     - 1.25 ns
     - 10 ns
     - Core clock, drives all 15 SRAM macros.
   * - ``reg_clk``
     - 5 ns
     - 10 ns
     - Register-port clock, asynchronous to ``clk``.

The block is timed with 35 ps of setup and 10 ps of hold uncertainty and 5% on-chip variation on cells and
nets. The SRAM macros have typical views only, so their delays and checks are derated by a further 10%
at every corner.

``rst_n`` and ``reg_rst_n`` are active low and may be asserted asynchronously. Two-flop synchronizers on
their own clocks sample both edges, so each synchronized reset rises just after the second clock edge that
samples its pin low and falls just after the second that samples it high. Hold each reset for at least four
cycles of its clock with the clock running. At power-up assert both together, and ignore the block's
outputs until the resets have acted (two ``clk`` and three ``reg_clk`` edges). ``scan_en`` must be 0 in
functional operation. It holds every synchronized reset inactive during shift.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset alone
     - Effect
   * - ``rst_n``
     - Requests and hints still transfer at the first two ``clk`` edges that sample ``rst_n`` low, and
       ``ic_req_valid`` and ``dec_hint_ready`` fall just after the second. From the third edge until edge 2
       after the release, ``be_*`` inputs are ignored and every ``clk``-domain state returns to its reset
       value, apart from ``RESET_ADDR_LO`` and ``RESET_ADDR_HI``, which keep theirs. The first request
       after the release is offered in cycle 5 from the reset address, and ``dec_hint_ready`` rises in
       cycle 259, after the sweep of the tables. A register access that the core side has taken by the second
       edge completes, and a new one waits until the core leaves reset.
   * - ``reg_rst_n``
     - The register-port front end returns to idle at the third ``reg_clk`` edge that samples ``reg_rst_n``
       low. ``reg_ack`` falls, ``reg_rdata`` becomes 0, and ``RESET_ADDR_LO`` and ``RESET_ADDR_HI`` return to
       their reset values, so the next core reset fetches from the default address. Core traffic is
       unaffected. An access cut by the reset is performed once or not at all. Its ``reg_ack`` may still rise
       at the first or second ``reg_clk`` edge that samples ``reg_rst_n`` low.

Power
=====

The block's supply pins are its M9 straps: 2.0 um wide, one pair every 8 um across the die, VDD and VSS
4 um apart, running the height of the core (grid of commit ``fed72f3``). M8 carries straps of the same
width and pitch across them. VDD straps lie at x 15.36 um plus multiples of 40 um (and every 8 um between),
VSS straps 4 um from them, so that a VDD strap lies under each VDD bump and a VSS strap under each VSS
bump of the plan's bump grid. You hook the chip's bumps and straps to these M9 pins only. No signal of the
block uses M8 or M9.

The block's IR analysis feeds each rail at the chip's bumps, three points 6 um apart on the M9 strap under
each 16 um pad. VDD points are at x 15.36 um plus multiples of 40 um, y 14, 20, 26, 54, 60, 66, 94, 100 and
106 um. VSS points are at x 35.36 um plus multiples of 40 um, y 6, 34, 40, 46, 74, 80 and 86 um: the
Dickite-BPU specification places each VSS bump 20 um from a VDD bump in x and y, and the pads whose centre
lies outside the die give no point. If your bumps land elsewhere, the drop figures below do not apply.

The analysis runs from the bumps through the block's own M8 and M9, so the whole 3% static drop allowed per
rail (18.9 mV at 0.63 V) belongs to the block and none of it is left for the chip. In the whole sign-off run
of ``fin-31`` the block used 1.33% on VDD (9.3 mV) and 1.90% on VSS (13.3 mV), both worst at the in-flight
queue macro by the west edge (8.50, 72.24 um). The SRAM macros' power
in the analysis is their Liberty power plus the milliwatts that the plan gives each macro. The earlier
grid, which ended on M7 with straps 3.2 um apart, used 7.19% and 8.36% in ``route-12``.

Keep-outs
=========

The abstract view blocks every routing layer from M1 to M9 over the whole die, so you must not route over
the block or place anything inside its outline. Signals reach the block only at its edge pins on M4 and M5,
and supplies only at its M9 pins. The north edge is meant to abut the instruction cache. Keep the M4 tracks
beside the west and east pins and the M5 tracks below the south pins free for your connections.

Views
=====

``make views`` writes the views of the outline named by ``OUTLINE`` into its ``views`` folder
(``build/flow/views`` for the base, ``build/flow/short/views`` for the short outline) from that outline's
final database. Every timing model and each mode's SDC is written in a session of its own.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - File
     - Content
     - Rests on
   * - ``bpu.gds``
     - Final layout, streamed after fill.
     - The routed database, with the open routing, DRC and LVS items below.
   * - ``bpu.lef``
     - Abstract with the size, the signal pins, the M9 supply pins and every layer blocked.
     - The final database.
   * - ``bpu.v``
     - Final netlist, without fill and tap cells.
     - The final database.
   * - ``bpu_slow.lib``, ``bpu_typical.lib``, ``bpu_fast.lib``
     - Timing models at SS, TT and FF in ``func``.
     - The routed parasitics, the ``func`` SDC without its input drivers, and the SRAM macros'
       typical-only views, whose 10% derate the models leave out.
   * - ``bpu_slow.spef``, ``bpu_typical.spef``, ``bpu_fast.spef``
     - Parasitics of the final layout.
     - The kit's one set of extraction rules, so the three files hold the same values.
   * - ``bpu_func.sdc``, ``bpu_shift.sdc``
     - The block's constraints of each mode, as the timing tool reads them.
     - The routed clock tree at SS, which sets the reference register of each port budget.

The timing models leave out the input drivers, so you add your own driver, and their clock-pin arcs give
the block's insertion delay (328.5 to 513.3 ps at SS in ``fin-31``). Note that the models carry neither
the 5% on-chip variation nor the SRAM derate of the block's own timing, and that each clock-to-output arc
gives only the latest arrival. Apply your own variation to paths through the block, and do not judge hold
at the block's outputs from the models, because the earliest output arrival at SS is up to 296.5 ps sooner
than the SS model gives on the ports compared below. The models cover ``func`` only, with ``scan_en`` at 0.

``make views-check`` reads the abstract and each model into a small top that instantiates the block, links
and places it, compares every pin of the abstract with the final database, and at SS compares the model's
port timing with the block's own (final database, SS parasitics, ``func`` SDC). The SS model must come
within 10 ps of the block timed without derates for setup and hold at the inputs and for the latest
arrival at the outputs. ``make views-check-fault`` shows the check failing on a model with one arc removed
and on an abstract with one pin moved by 48 nm.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Port and figure (SS, ``fin-31``)
     - Block (ps)
     - Block without derates (ps)
     - SS model (ps)
     - Model less block (ps)
   * - ``ic_req_ready`` latest input
     - 1,267.5
     - 1,287.4
     - 1,287.4
     - +19.9
   * - ``ic_req_valid`` latest output
     - 940.1
     - 895.4
     - 899.6
     - -40.5
   * - ``ic_req_valid`` earliest output
     - 598.0
     - 629.5
     - 894.5
     - +296.5
   * - ``dec_hint_valid`` latest input
     - 965.4
     - 1,010.2
     - 1,010.2
     - +44.8
   * - ``dec_hint_ready`` earliest output
     - 664.7
     - 699.7
     - 832.0
     - +167.3
   * - ``be_redirect_valid`` latest input
     - 1,107.1
     - 1,149.5
     - 1,149.5
     - +42.4
   * - ``be_redirect_valid`` earliest input
     - 263.1
     - 238.0
     - 238.0
     - -25.1
   * - ``reg_req`` latest input
     - 4,827.6
     - 4,836.0
     - 4,836.0
     - +8.4
   * - ``reg_ack`` latest output
     - 255.6
     - 243.4
     - 250.9
     - -4.7

Times are from the launching clock edge at the clock pin. An input's latest and earliest figures are the
arrival at the pin that just meets setup and hold. The full table of 20 ports is written to
``read_back/read_back_slow.txt`` in the views folder.

What was run
============

The rows below name their runs. Runs before ``synth-31`` were made on earlier RTL (before the mends, or
commit ``6882b03``), so their figures are not figures of the present block, and rows of such runs say so. The present RTL (commit ``cd5a316``) is routed in the base outline
(``route-31``, finished without the post-route repair as ``fin-31``) and has had one whole sign-off run
there, and its views are written from that layout. The short outline's detailed route does not converge, so it
was finished with 175 router markers and has had one whole sign-off run in that state (``fin-31s``).

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Item
     - Run
     - Result
   * - base outline, routed
     - ``route-31``, ``fin-31``
     - Routed with no marker after 10 iterations from global routes with an overflow of 3, the clock nets'
       non-default rules taken off, then finished without the post-route repair (the committed defaults).
       The ``routing``, ``drc``, ``lvs`` and ``rtl`` checks of the whole sign-off run pass.
   * - timing, base outline
     - ``fin-31``
     - Setup -107.7 ps at SS, hold -62.0 ps at SS and -65.3 ps at FF; clock slew 212.2 ps at TT on 118 pins
       and port skew 71.9 ps against 62.5 ps, all open. ``make check-skew`` reads 152.6 ps at SS.
   * - IR drop, base outline
     - ``fin-31``
     - 1.90% at most against 3%, passed (``ir`` check of the whole sign-off run).
   * - views, base outline
     - ``fin-31``
     - Written from the final database, linked and placed at SS, TT and FF (``make views views-check``). The
       SS model came within 8.0 ps of the block without derates (limit 10 ps) and within 44.8 ps of the block
       with them.
   * - pins across outlines
     - ``fin-31``, ``fin-31s``
     - ``make check-pins`` passed: the 440 pins are on their sides in both outlines, west and east pins below
       the top strip, and the short outline's pins equal the base's.
   * - short outline, present RTL
     - ``place-31s`` to ``fin-31s``
     - Placed (+2.2 ps at SS), through the clock-tree stage (skew 73.5 ps at SS, setup -42.6 ps after repair)
       and the global route with its overflow kept (109, then 70 after repair). The detailed route does not
       converge: it was stopped after 14 iterations with 175 markers kept in the north end of the centre
       channel, then finished and run through sign-off once (``fin-31s``: ``SIGNOFF FAIL``, 23 checks passing, ``rtl``
       and ``frozen`` among them; ``routing``, ``drc`` and ``lvs`` fail on those markers; setup -185.4 ps at SS,
       hold -82.7 ps at FF, static drop 1.91%, idle 12.6%, ``make check-skew`` 174.3 ps at SS). No views
       written.
   * - short outline, RTL before the mends
     - ``place-16s``, ``cts-16s``
     - Placed (-22.3 ps at SS) and through the clock-tree stage (-199.4 ps at SS after a legalization that
       moved cells up to 35 um). A trial with the north-west corner at half density (``cts-18s``) still
       needed a legalization that moved cells 50.7 um, and its global route (``route-18s``) did not clear its
       overflow; a second trial that also thins the west strip (``cts-19s``) reads -81.6 ps after the tree
       but 6,115 of overflow. All of these removed 17 rows (3.85% of the block's height), fewer than the
       present strip. Not routed or signed off, and no views written.
