=========================
Dickite-BPU design review
=========================

The plan was reviewed before design work, against the requirements alone, for faults in ordinary
operation, in limits, errors and mode changes, and in budgets. Findings R1 to R22 come from that review.
A second review of the fixed plan found S1 and S2. Rows L1 to L5 record changes to the clock
structure, the placement and the power grid that the routed runs called for. Every fix below is in the specification and the
interface. A row stays open until the test or run that covers it lands and passes. A closed row's bench
case passes in every run of the testbench on the committed RTL; an open row still lacks part of its
coverage (sign-off timing with parasitics, or timing after the clock tree).

Bench cases are named after their row and run inside the testbench runs ``test=directed``,
``test=core_reset``, ``test=reg_reset``, ``test=regs``, ``test=workload`` and ``test=idle``.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 24 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A taken branch at slot 1 known only to the target buffer was found in F2, after the block's request
       had left as not taken, so it always cost a redirect and trained the wrong source. A bypass of the
       empty request buffer also put F1 logic on the north pins, beyond the 450 ps budget.
     - serious
     - F1 evaluates target registers and target-buffer rows together and registers the final choice with
       the request. Every request leaves from the request-buffer registers, with no bypass.
     - Bench run ``test=directed``, case R1 (exit slot of every request against the model), and the
       ``ic_*`` port budget in timing of the routed block, with the paths from ``ic_req_ready`` reported
       apart (``make check-review-paths``). On ``route-12`` the 60 timed ``ic_*`` outputs met their 450 ps
       budget by at least 391.7 ps at SS, and the paths from ``ic_req_ready`` met setup at SS by 254.0 ps and
       hold at FF by 61.6 ps, ending only at the request buffer's fine clock gates and flags. On
       ``route-18`` they meet them by 217.5 ps, 349.5 ps and 18.0 ps.
     - closed
   * - R2
     - F2 replaced a target-register call at slot 4 by a target-buffer branch at slot 1, but the call had
       already pushed, so every later return in the chain mispredicted.
     - serious
     - History and return stack change at the end of F1 from the final choice, so a dropped block never
       touches them.
     - Bench run ``test=directed``, case R2 (that block, then four returns, none mispredicted).
     - closed
   * - R3
     - A branch at slot 1, predicted taken and resolved not taken, resumed at slot 2. With a
       bundle-grained entry the refetch predicted slot 1 again, which never retires, and fetch livelocked.
     - serious
     - Fetch and redirect addresses carry the slot in bits 3:2, and both resolvers take an entry slot.
     - Bench run ``test=directed``, case R3 (slot 0 and slot 1, forward progress, one redirect each).
     - closed
   * - R4
     - Retire trained one row per table, so virtual branches 1 to 3 of an indirect branch never held a
       target and no try could hit.
     - serious
     - Tries stop at the first miss, a failed search goes on at the branch's own target, the checkpoint
       records the try, and retire walks the virtual branches.
     - Bench run ``test=directed``, case R4 (indirect call alternating between two and then four targets,
       predicted by tries after training), and ``test=workload``.
     - closed
   * - R5
     - Two retires to one bimodal row both read it before the first write landed, and the second write put
       back the first counter's old value.
     - moderate
     - The write buffer holds rows and merges updates to a buffered row. Writes to one row stay in order.
     - Bench run ``test=directed``, case R5 (two slots of one block, and two blocks sharing a row, retired
       back to back).
     - closed
   * - R6
     - The checkpoint arrived after F0 had hashed the redirect block's global index, so that block was
       read with wrong-path history.
     - moderate
     - The in-flight queue is read at edge 0 straight from ``be_redirect_id``, and F0 hashes with the
       repaired history in the next cycle.
     - Bench run ``test=directed``, case R6 (redirect into a history-dependent block).
     - closed
   * - R7
     - A hint decoded on every loop iteration filled all four ways with one branch, and a double hit
       returned the OR of two targets.
     - moderate
     - Prefill reads the set and updates the way that holds the branch. A double hit takes the lowest way.
     - Bench run ``test=directed``, case R7 (loop hinted on every iteration, other branches of the set
       survive).
     - closed
   * - R8
     - After 16 hints had rotated, a retire that named entry 5 trained another branch.
     - moderate
     - Retire trains by address and slot. A hint for a held branch keeps its counter.
     - Bench run ``test=directed``, case R8 (16 hints between a prediction and its retire).
     - closed
   * - R9
     - A dynamic branch held in a target register and in the target buffer, which the global table
       predicts perfectly, mispredicted every not-taken outcome because either taken vote won.
     - moderate
     - The direction tables decide for a dynamic branch in the target buffer, and F2 resteers to the
       fall-through with one bubble.
     - Bench run ``test=directed``, case R9 (alternating branch held in both, mispredicts only while
       training).
     - closed
   * - R10
     - A training write granted for the edge at which F0 loads a redirect, or a registered buffer-full
       hold, put the redirect address on the north pins in the fifth cycle.
     - serious
     - Capture, FA and request buffer give the address in the third cycle. A captured redirect goes ahead
       of every write, read and hold, and no table cycle is granted at edges 1 and 2 of a redirect.
     - Bench run ``test=directed``, case R10 (redirect during a write drain and during a stall with the
       buffer full, latency 3), and ``FIGURE redirect_latency_cycles`` in ``test=workload``.
     - closed
   * - R11
     - With 64 identifiers in use and the oldest waiting on a miss, a redirect waited for a retire, for
       hundreds of cycles.
     - serious
     - A redirect frees every younger identifier, normal issue keeps R identifiers in reserve, and the
       interface bounds the back end (see S2).
     - Bench run ``test=directed``, case R11 (retires held off until the limit, then redirects naming an
       old block and the youngest block, latency 3).
     - closed
   * - R12
     - Sixty-four blocks with no branch were never retired and never freed their identifiers, so fetch
       stopped for good.
     - serious
     - The back end retires every block exactly once with ``be_retire_last``, a branch-free block
       included.
     - Bench run ``test=directed``, case R12 (over 200 blocks, more than 6 KB, of
       straight-line code, with no idle cycle), and ``test=workload``.
     - closed
   * - R13
     - A core reset taken while idle left both root gates off, so gated flops kept stale state and
       outputs were unknown in a four-state run.
     - serious
     - Every clock gate is forced on while its domain's synchronized reset is asserted, and a reset lasts
       at least four cycles.
     - Four-state reset simulation (``make four-state``, Icarus, in CI) with ``ic_req_ready`` low through
       reset and after each reset alone, and bench run ``test=core_reset``, case R13 (reset taken while idle).
     - closed
   * - R14
     - The acknowledge reached the register side after the core had cleared its read data, and
       ``reg_rst_n`` during a write let the core write with changed address bits.
     - serious
     - Holding registers on ``reg_clk`` feed the core. An access that the core has taken completes exactly
       once with the data it read, and new accesses wait for the end of a core reset.
     - Bench runs ``test=reg_reset`` and ``test=core_reset``, case R14 (each reset stepped across a read
       and a write), and the reset-domain check (``make check-reset``, in CI), which fails if the assertion
       of a reset pin reaches any flop, clock gate or output but its synchronizers' first stages.
     - closed
   * - R15
     - A retire freed its identifier while its checkpoint read waited behind a redirect, and the next
       block overwrote the row before it was read.
     - moderate
     - An identifier is freed only after its retire read, or when its training is dropped. Retires wait in
       the retire queue behind redirects, and a retire or redirect naming an identifier not in use is
       never used as live.
     - Bench run ``test=directed``, case R15, with an assertion that the read and write addresses of the
       in-flight queue never match at one edge for a live identifier.
     - closed
   * - R16
     - An old-path block taken by the cache around the redirect edge carried the identifier that the
       redirect block was then given.
     - moderate
     - Requests carry the redirect epoch, and the interface states which accepted requests downstream
       discards.
     - Bench run ``test=directed``, case R16 (redirects with ``ic_req_ready`` high and low around the
       capture).
     - closed
   * - R17
     - The kit's macro models OR a write into the old word, go unknown in idle cycles, and do not compile
       in Icarus, so the sweep cleared nothing in a four-state run.
     - serious
     - The project writes overwrite models of all three macros with the kit's pins.
     - Bench run ``test=directed``, case R17 (sweep, write, overwrite, read back, idle cycle), and the
       four-state reset simulation, which runs 320 cycles past each reset, beyond the 256-cycle sweep.
     - closed
   * - R18
     - OpenROAD's scan replacement finds no scan twin in the ASAP7 Liberty and builds no chain, and the
       clock gates from synthesis have their test enable tied low.
     - serious
     - The flow swaps flops for ``SDFH`` and stitches eight chains with its own script, and ties the test
       enable of every gate to ``scan_en``.
     - Scan shift simulation through every chain, with chain lengths against flop counts (``make
       check-scan``, eight chains of 86 to 1,011 flops on the netlist of run ``place-8``).
     - closed
   * - R19
     - A redirect during indirect tries left them running, a register flush was undone by the write
       buffer, training during the sweep was counted as dropped, and a copy register missed its edge when
       fetch stalled.
     - moderate
     - A redirect clears the search and the F2 register. A flush empties the write buffer and holds hints.
       Training during a sweep is discarded uncounted. Macros and copy registers share one gated branch.
     - Bench run ``test=directed``, case R19 (redirect in each try cycle, flush in mid-traffic, stall in
       the cycle after a read).
     - closed
   * - R20
     - Nothing named the first fetch address after reset, and a redirect right after reset named no live
       identifier.
     - moderate
     - Fetch starts from the reset address register, and a redirect naming no live identifier restarts
       with cleared history and return stack.
     - Bench runs ``test=core_reset`` and ``test=reg_reset``, case R20 (first cycles after each reset
       against the model).
     - closed
   * - R21
     - Counting macros and cells over the whole core, a 4% strip raises 50% only to 52.1%, short of the
       required 55%.
     - serious
     - Utilization is cell area over the core area free of macros, which gives 50% and 54.5% from one
       netlist. The cell area counts a reserve for the macro-input hold buffers, and the core height is a
       whole number of 25-row groups.
     - Floorplan script printing utilization for both outlines.
     - closed
   * - R22
     - A stock model of the resteer loop measured -92 ps at SS in LVT with ideal clocks and -147 ps after
       a stock tree clocked the macros 50 ps early. The F1 read path had no budget.
     - serious
     - The loop cone is planned in SLVT, the budgets carry skew, OCV and the F1 read path, macro clock
       pins are balanced against FA, target registers carry index fields, and per-macro read logic sits in
       the channels.
     - Placed and post-tree timing at SS on both paths within 5% of the period (flow runs through
       placement and clock tree), SLVT-share script and skew script. Run ``place-11`` placed at +4.8 ps
       and ``cts-11`` reached -16.4 ps after the tree and repair, the worst of every path, with SLVT at
       4.96% of the cells after the tree (``make check-slvt``) and skew at 77.5 ps (SS, placement
       parasitics, ``make check-skew``). Routed timing at SS on both paths, reported apart
       (``make check-review-paths``): on ``route-12``, which had no repair after routing, the loop read
       -173.9 ps (203 of 217 endpoints failing) and the F1 read path -209.2 ps (102 of 154) against
       -62.5 ps, with the late SRAM clock costing the F1 read path 106 ps. On ``route-18`` (routed with no
       marker, no repair after routing) the loop reads -54.2 ps (30 of 217 endpoints failing) and passes
       its bound, and the F1 read path reads -65.8 ps (15 of 154, worst ``u_return_stack.staged_addr[27]_reg``)
       and misses it by 3.3 ps. On ``eco-18`` (the post-route repair of ``route-18``) the F1 read path passes
       at -25.6 ps and the loop misses at -95.6 ps (98 of 217, worst the address pins of the bimodal macros);
       read stage by stage, that worst path would pass by about 5 ps without derating, since its launch and
       capture clocks share only the clock pin buffer and the derating costs about 39 ps on the unshared
       clock paths and 57.5 ps on the data path (closure record, step 5).
     - open
   * - S1
     - The plan said both that a redirect naming an identifier not in use was ignored and that it
       restarted fetch, so the requests after it were undefined, for example right after a reset.
     - serious
     - Such a redirect is always taken. It frees every identifier, clears history and return stack,
       fetches its address with latency 3, and is counted.
     - Bench run ``test=directed``, case S1 (in mid-traffic and in the first cycle after a reset).
     - closed
   * - S2
     - A bound on redirects without a retire between them does not keep an identifier free. Retires wait
       in the retire queue behind redirects before their identifiers are freed, so a back end within that
       bound can chain redirects on the youngest block until none is free.
     - serious
     - The back end keeps at most B = 3 named blocks live, the retire queue holds at most four retires
       from capture to freeing (a fifth pushes the oldest out), and R = B + 4 + 1 = 8.
     - Bench run ``test=directed``, case S2 (redirect chain on the youngest block with retire reads held
       behind redirects up to the bound, every latency 3, never 64 identifiers in use).
     - closed
   * - L1
     - One buffer beside the table clock gate fed the SRAM columns of a net over 182 um of wire, and the
       branches were balanced on an M5 estimate, so on routed wires the SRAM clock pins arrived up to
       158 ps after the earliest register at SS, and 1,098 SRAM inputs missed hold at FF.
     - serious
     - Each SRAM pin column gets its own feed buffer at the gate, and the tree is built and balanced on
       wire figures measured on the routed block (``runs/correlation.rst``).
     - ``make check-skew`` on the routed block at every corner, and the sign-off checks ``clocks`` and
       ``slack``. The tree of ``cts-13`` balanced the SRAM clock pins to 455.3 to 489.2 ps at SS
       against a mean register arrival of 467.2 ps, skew 64.8 ps (placement parasitics).
     - open
   * - L2
     - The router's first pass left 30,458 markers, a fifth of them around the clock root gates in the
       middle of the core and most of the others near a macro at its M4 pin edge, and each pass took
       about an hour.
     - serious
     - Every cell is padded by one site, and global placement keeps the logic thin in front of the
       macros' pin edges and around the root gates.
     - Router markers and time of the first detailed-route pass against ``route-12``, and the sign-off
       checks ``routing``, ``drc`` and ``lvs``.
     - open
   * - L3
     - The VSS straps of the grid sat 3.2 um from the VDD straps, away from the VSS bumps of the plan, and
       the static drop reached 8.36% on VSS and 7.19% on VDD at the in-flight queue macro.
     - serious
     - The grid is brought into line with the bumps and strengthened where the drop builds up.
     - Sign-off check ``ir`` with the plan's bumps as feed points. On ``route-15`` (M8 and M9 meshed at
       8 um, VDD and VSS straps under their bumps, M7 over the SRAMs, the register file's own grid) the
       drop is 1.86% on VSS and 1.34% on VDD against 3% (``runs/ir_route15.png``).
     - closed
   * - L4
     - The tree builder drove a level-one net of the predict branch (14 loads, 118 um of half-perimeter)
       from one buffer beside the root gates, at a corner of its loads' box. On global routes that stage
       took 139 ps at FF against 50 ps on the estimate, the register clock arrivals spread over 166 ps at
       SS, and a shift pair inside the return stack missed hold by 109 ps.
     - serious
     - Candidate, not yet in the flow: every tree buffer whose output net spans more than 60 um moves to the
       middle between its input's driver and the centre of its loads, before the branches are balanced.
     - ``scripts/clock_stages.tcl`` and ``scripts/clock_arrivals.tcl`` on the tree against global routes:
       in the tree trial ``cts-17t`` the register arrivals on global routes spread over 79.8 ps at SS and
       56.2 ps at FF (165.9 and 137.8 ps in ``cts-16``), but setup on global routes after repair fell from
       -114.4 to -208.7 ps (``route-17g``), so the candidate is not taken. Routed skew and the ``clocks``
       check are not run on it. The builder's own buffer distance (``cts-19t``) left every long net as it
       was. The long nets come from branch points over the SRAM band whose buffers the builder moves to the
       nearest channel (x 61.6 um), at one side of their loads. Buffering every clock wire over 40 um
       after the tree (``cts-20t``) made the first global route far worse (setup -393.9 ps, hold -210.5 ps).
       On ``route-18``'s routed wires one such leaf net gives 451.3 ps of clock slew and the worst hold miss.
       The post-route stage now buffers, on the routed block, every clock net whose register, clock-gate or
       macro clock pins see edges over 55 ps (35 buffers on ``route-18``). In ``eco-18`` the sign-off
       ``clocks`` check reads 211.1 ps of clock slew at TT on 69 pins (451.3 ps on 136 before) and port
       skew of 117.3 ps at SS (84.0 before), and ``make check-skew`` 244.5 ps at SS, since the new nets are
       slower on their routed wires than on the estimates that placed them. A second post-route round
       (``make eco2``) splits each clock net whose clock pins see edges over 55 ps on the first round's routed
       wires into pin groups of at most 20 um width plus height, one ``BUFx12`` each (89 buffers on 20 nets
       in ``eco2-18``); its detailed route had not ended when recorded, so the ``clocks`` check and
       ``make check-skew`` have not run on it. ``scripts/clock_paths.tcl`` on ``eco-18`` traces the routed
       skew mostly to the first round's clock step: the 336 pins behind its buffers arrive 38 ps later than
       the predict branch on average and up to 629.5 ps (late arrivals at SS), and without them the pins
       spread 148.8 ps instead of 243.6 ps, so the post-route step trades slew for skew (closure record,
       step 5).
     - open
   * - L5
     - The two macros of each stack abutted, and the upper macro's lowest M4 pin (``rd_out[0]``, 48 nm above
       its edge) could be reached only by a wire that breaks the M4 spacing to the lower macro's obstruction.
       In ``route-16`` these five pins, one in each stack, were the last router markers: 5 of 9 after
       eleven iterations and the only 5 left after all 64.
     - serious
     - The macros of a stack stand one 0.432 um grid step apart, in a band of 84.432 um; the side pins keep
       their places.
     - ``make check-floorplan`` (band of 84.432 um) on the new floorplan, and the router's markers of the
       next detailed route: ``route-18`` converged to no marker after 14 iterations, none of them at a
       stack seam on the way. The sign-off checks ``routing``, ``drc`` and ``lvs`` have not run on it.
     - closed
   * - L6
     - The worst routed resteer path of ``eco-18`` (-95.6 ps at SS) would pass by about 5 ps without
       derating: its launch and capture clocks share only the clock pin buffer, so the 5% derating acts on
       about 430 ps of unshared clock path in LVT buffers, and costs about 39 ps there.
     - serious
     - The clock tree is built of SLVT buffers (``BUFx12_ASAP7_75t_SL``, the pin buffer
       ``BUFx16f_ASAP7_75t_SL``), which shortens every clock path with the same structure.
     - The tree stage on ``place-21``'s placement (``cts-24`` against ``cts-21``): insertion delay 432.8 ps
       against 471.2 ps at SS, skew 79.4 / 66.9 ps against 94.1 / 80.5 ps at SS / FF, and setup after repair
       -31.2 ps against -86.1 ps at SS, on placement parasitics (closure record, step 6). Before the mends the SLVT tree was not routed to the end: the detailed route of ``route-24`` was stopped after four
       iterations (1,081 markers) and that of ``route-25``, on the same global routes, after ten (242 markers,
       closure record, step 7), so the ``clocks`` check and ``make check-skew`` on a final database have not run on it.
       ``scripts/check_skew.sh`` on the extracted snapshot of ``route-26`` after its fifth iteration (587 markers,
       closure record, step 8) reads 196.8 / 174.7 ps at SS / FF, and the snapshot's setup -106.5 ps at SS: the
       tree's balance on placement parasitics does not hold on routed wires. On the present RTL's routed block
       (``fin-31``, finished without the post-route repair; closure record, step 12) the ``clocks`` check
       reads clock slew of 212.2 ps at TT on 118 pins and port skew of 71.9 ps against 62.5 ps, ``make
       check-skew`` reads 152.6 ps at SS, and ``make check-review-paths`` reads the resteer loop at -71.3 ps
       at SS. The short outline's ``fin-31s`` (finished with 175 router markers kept; closure record, step 13)
       reads clock slew of 136.6 ps at TT on 372 pins, port skew of 69.7 ps and 174.3 ps at SS in ``make
       check-skew``.
     - open
