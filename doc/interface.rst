===========================
Dickite-BPU interface
===========================

This document specifies what you see at the ports and registers of ``bpu``: the ports, the address
format, the hint classes, the protocols including the back end's side that the design relies on, the
register map, the effect of each reset, the outcome wherever two requests meet, and the cycle rules and
allowances that the testbench checks. The design behind it is in the Dickite-BPU specification.

Every port but ``reg_*`` and ``scan_*`` is on ``clk`` (1.25 ns). ``reg_*`` is on ``reg_clk`` (5 ns),
asynchronous to ``clk``. A cycle is one period of the port's clock, and cycle n ends with edge n.

Addresses
=========

Addresses are 48-bit byte addresses. Bits 1:0 are ignored on input and zero on output. A fetch block is
32 bytes, two bundles of 16 bytes with three slots each.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Meaning
   * - 47:5
     - block number (43 bits)
   * - 4
     - bundle in the block
   * - 3:2
     - slot in the bundle (0 to 2)

The slot index in the block is s = 3 x addr[4] + addr[3:2], 0 to 5. A fetch address is a block number plus
the entry slot, the first slot that is fetched. A branch address (hints, retires) is the address of the
branch's slot. The code 3 in bits 3:2 is never sent. Logic that receives it computes s as 3 or 6, which
means no slot at or after it in the block. The sequential successor of any fetch address A is the next
block at slot 0 (``{A[47:5] + 1, 5'b00000}``). The return address of a call at slot s of block B is
``{B, 5'b10000}`` for s below 3 and ``{B + 1, 5'b00000}`` otherwise.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 8 7 12 51

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.25 ns in ``func``, 10 ns in ``shift``.
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low, asserted asynchronously, held at least 4 ``clk`` cycles.
   * - ``ic_req_valid``
     - out
     - 1
     - ``clk``
     - A request is offered. From the request-buffer register.
   * - ``ic_req_ready``
     - in
     - 1
     - ``clk``
     - The cache takes the request. A transfer happens at an edge where valid and ready are both high.
   * - ``ic_req_addr``
     - out
     - 48
     - ``clk``
     - Fetch address with the entry slot in bits 4:2.
   * - ``ic_req_id``
     - out
     - 6
     - ``clk``
     - In-flight identifier of the block.
   * - ``ic_req_epoch``
     - out
     - 3
     - ``clk``
     - Redirect epoch, the count of redirects since core reset, modulo 8.
   * - ``ic_req_taken``
     - out
     - 1
     - ``clk``
     - The block is predicted to leave by a taken branch.
   * - ``ic_req_exit_slot``
     - out
     - 3
     - ``clk``
     - Slot (0 to 5) of that branch, 0 when not taken.
   * - ``dec_hint_valid``
     - in
     - 1
     - ``clk``
     - A hint is offered.
   * - ``dec_hint_ready``
     - out
     - 1
     - ``clk``
     - The block takes the hint. From a register.
   * - ``dec_hint_addr``
     - in
     - 48
     - ``clk``
     - Branch address.
   * - ``dec_hint_target``
     - in
     - 48
     - ``clk``
     - Branch target, ignored for ``RETURN``.
   * - ``dec_hint_class``
     - in
     - 3
     - ``clk``
     - Hint class.
   * - ``be_redirect_valid``
     - in
     - 1
     - ``clk``
     - Redirect, valid only, one cycle per redirect.
   * - ``be_redirect_id``
     - in
     - 6
     - ``clk``
     - Identifier of the block that holds the resolved branch or the faulting instruction.
   * - ``be_redirect_addr``
     - in
     - 48
     - ``clk``
     - Address to fetch next, with the entry slot.
   * - ``be_redirect_branch``
     - in
     - 1
     - ``clk``
     - 1 when the redirect resolves a branch at ``be_redirect_slot``, 0 for a trap or other cause.
   * - ``be_redirect_slot``
     - in
     - 3
     - ``clk``
     - Slot (0 to 5) of the resolved branch.
   * - ``be_redirect_taken``
     - in
     - 1
     - ``clk``
     - Resolved direction of that branch.
   * - ``be_redirect_class``
     - in
     - 3
     - ``clk``
     - Class of that branch.
   * - ``be_retire_valid``
     - in
     - 1
     - ``clk``
     - Retire, valid only.
   * - ``be_retire_id``
     - in
     - 6
     - ``clk``
     - Identifier of the retired block.
   * - ``be_retire_branch``
     - in
     - 1
     - ``clk``
     - The retire carries a branch outcome.
   * - ``be_retire_addr``
     - in
     - 48
     - ``clk``
     - Branch address.
   * - ``be_retire_taken``
     - in
     - 1
     - ``clk``
     - Resolved direction.
   * - ``be_retire_target``
     - in
     - 48
     - ``clk``
     - Resolved target of a taken branch.
   * - ``be_retire_class``
     - in
     - 3
     - ``clk``
     - Class of the branch.
   * - ``be_retire_last``
     - in
     - 1
     - ``clk``
     - Last retire of this block.
   * - ``reg_clk``
     - in
     - 1
     -
     - Register-port clock, 5 ns in ``func``, 10 ns in ``shift``.
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - Register-port reset, active low, held at least 4 ``reg_clk`` cycles.
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - Four-phase request level.
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - Four-phase acknowledge level, from a ``reg_clk`` flop.
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read.
   * - ``reg_addr``
     - in
     - 16
     - ``reg_clk``
     - Byte address.
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - Write data.
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - Read data, valid while ``reg_ack`` is high after a read. 0 after a register-port reset.
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable, also the test enable of every clock gate. 0 in ``func``.
   * - ``scan_in``
     - in
     - 8
     - ``clk``, ``reg_clk``
     - Chain inputs. Chains 0 to 6 on ``clk``, chain 7 on ``reg_clk``.
   * - ``scan_out``
     - out
     - 8
     - ``clk``, ``reg_clk``
     - Chain outputs. Tied low in the RTL, driven by the stitched chains in the netlist.

Hint classes
============

The same 3-bit code classifies hints, redirects and retires.

.. list-table::
   :header-rows: 1
   :widths: 8 24 68

   * - Code
     - Class
     - Use
   * - 0
     - ``DYNAMIC``
     - Conditional branch predicted by counters.
   * - 1
     - ``STATIC_TAKEN``
     - Conditional branch hinted always taken.
   * - 2
     - ``STATIC_NOT_TAKEN``
     - Conditional branch hinted never taken.
   * - 3
     - ``CALL``
     - Direct call, taken, pushes the return address.
   * - 4
     - ``RETURN``
     - Return, taken, pops. Its target is the return-stack top.
   * - 5
     - ``JUMP``
     - Direct unconditional jump.
   * - 6
     - ``INDIRECT``
     - Indirect jump, predicted by virtual-branch tries.
   * - 7
     - ``INDIRECT_CALL``
     - Indirect call, predicted by tries, pushes the return address.

Classes 1 and 3 to 7 are always taken.

Fetch requests
==============

The block offers one request per fetch block on ``ic_req_*``, in program order along its predicted path.
Every output comes from the two-entry request buffer's registers. Once ``ic_req_valid`` is high, it stays
high and every ``ic_req_*`` field stays unchanged until the transfer. Only a redirect, which flushes the
buffer at edge 1 of its timeline (so ``ic_req_valid`` can fall in cycle 2), and a core reset, which drops
``ic_req_valid`` two edges after ``rst_n`` falls, withdraw a request. ``ic_req_ready`` may be high without
``ic_req_valid``.

``ic_req_taken`` and ``ic_req_exit_slot`` give the predicted exit of the block. The next request is the
exit's target when taken and the sequential successor otherwise, unless a redirect intervenes. Identifiers
are given in order, modulo 64, starting at 0 after a core reset. After a redirect that names a live
identifier X, the next request carries X + 1.

Epoch rule
----------

``ic_req_epoch`` advances by one at edge 1 of every redirect, and every redirect is taken. Requests
accepted up to and including edge 1 of a redirect belong to the old path, and the redirect block and
every request after it carry the new epoch. Downstream keeps its own epoch count, starting at 0 after core
reset and advanced by one for every redirect that the back end sends, and must discard every accepted
request whose epoch differs from its count. Identifiers of discarded requests are reused by the new path,
so the epoch is what tells them apart.

Hints
=====

A hint transfers at an edge where ``dec_hint_valid`` and ``dec_hint_ready`` are both high. Decode may hold
``dec_hint_valid`` for as long as it likes. ``dec_hint_ready`` comes from a register and never depends on
``dec_hint_valid`` in the same cycle. It is low while a hint is held, while the write buffer is full, during
a sweep and during core reset. A hint writes a target register at the next edge and then prefills the
target buffer. A hint never causes a request on its own.

Redirects
=========

A redirect is one cycle of ``be_redirect_valid`` with its fields. It is never refused and never held. The
block shows the redirect address on ``ic_req_addr`` with ``ic_req_valid`` high exactly 3 cycles after the
redirect's cycle (redirect in cycle 0, request offered in cycle 3), whatever else is happening. The
request carries the new epoch. A redirect in cycle 1 or 2 of an earlier one replaces it, and only the
later redirect block is fetched. After a redirect in cycle 2 of an earlier one, the earlier redirect block
may still be offered in cycle 1 of the later redirect, with the earlier redirect's epoch.
``be_redirect_slot``, ``be_redirect_taken`` and ``be_redirect_class`` matter only when
``be_redirect_branch`` is 1.

A redirect that names a live identifier repairs history and return stack from that block's checkpoint,
frees every younger identifier, and fetches the redirect address. A redirect that names an identifier
not in use is still taken. Every identifier is freed, history and return stack are cleared, and the
redirect address is fetched. The named block of a live redirect stays live and must still be retired.

Retires
=======

A retire is one cycle of ``be_retire_valid`` with its fields. It is never refused. A block sends one
retire for each branch it executed, in slot order, with ``be_retire_branch`` at 1, and a block with no
executed branch sends one retire with ``be_retire_branch`` at 0. The last retire of every block has
``be_retire_last`` at 1. ``be_retire_addr``, ``be_retire_taken`` and ``be_retire_class`` matter only with a
branch, and ``be_retire_target`` only for a taken branch. A retire trains the tables, and the last retire
of a block frees its identifier, in order, once the retire has been processed.

Back end obligations
====================

The design relies on the back end to keep these rules.

1. Every block that it accepted and did not discard by the epoch rule is retired exactly once, the last
   retire marked with ``be_retire_last``, a block without a branch included. Blocks flushed by a redirect
   (younger than the named block) are never retired.
2. Retires come in program order: blocks in the order of their requests, branches within a block in slot
   order.
3. At most B = 3 blocks that a redirect has named are live at any time, a block counting as live until
   its last retire has been sent.
4. No redirect names a block that an earlier redirect flushed or a block that the epoch rule discarded.
   A redirect may name a block whose last retire has been sent (a trap on its last instruction), and is
   then taken as a restart, as described under Requests that meet.
5. The back end must redirect on an indirect branch whose predicted successor it has not received.

Given rules 3 and 4, a redirect always finds a free identifier, because the block keeps R = 8
identifiers in reserve (derived in the specification). Outside these rules the block behaves as described
under Requests that meet, and the latency of 3 is not guaranteed.

Register port
=============

The port uses a four-phase handshake on ``reg_clk``.

1. You set ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raise ``reg_req``, with ``reg_ack`` low. Keep
   the three fields stable while ``reg_req`` is high.
2. The block raises ``reg_ack`` when the access is done. After a read, ``reg_rdata`` holds the data while
   ``reg_ack`` is high.
3. You drop ``reg_req``.
4. The block drops ``reg_ack``. Raise ``reg_req`` for the next access only after that.

The front end copies the fields into holding registers at the first ``reg_clk`` edge that samples
``reg_req`` high and raises its request level one cycle later. The core side synchronizes that level,
copies the holding registers at the edge at which it first sees it, performs the access at the next edge
and raises its acknowledge level. The front end synchronizes the acknowledge, captures the read data and
raises ``reg_ack``. With the core out of reset, ``reg_ack`` rises within 8 ``reg_clk`` cycles of the edge
that first samples ``reg_req`` high. The exact ``clk`` edge of an access is not fixed relative to other
traffic, so you must wait for ``reg_ack`` before relying on a write.

Register map
============

Registers are 32 bits wide and live in the ``clk`` domain. An address that names no register, including
one with bits 1:0 not zero, reads 0 and ignores writes, and the access still completes with ``reg_ack``.
Counters count events in ``clk`` cycles, wrap at 32 bits, and are cleared by a write of any value.

.. list-table::
   :header-rows: 1
   :widths: 8 16 7 16 53

   * - Address
     - Name
     - Access
     - Reset value
     - Fields
   * - 0x00
     - ``CONTROL``
     - rw
     - 0x0000_001F
     - [0] ``tr_enable``, [1] ``tb_enable``, [2] ``direction_enable``, [3] ``ras_enable``,
       [4] ``indirect_enable``. They affect prediction only.
   * - 0x04
     - ``FLUSH``
     - wo
     - 0
     - [0] invalidate the target registers, [1] flush the tables (sweep), [2] clear history and return
       stack. Reads 0.
   * - 0x08
     - ``RESET_ADDR_LO``
     - rw
     - 0x0001_0000
     - Reset address bits 31:2 in [31:2]. Bits 1:0 read 0.
   * - 0x0C
     - ``RESET_ADDR_HI``
     - rw
     - 0x0000_0000
     - [15:0] reset address bits 47:32.
   * - 0x10
     - ``STATUS``
     - ro
     - 0x0000_0001
     - [0] sweep running, [1] reads 0, [8:2] identifiers in use (0 to 64).
   * - 0x20
     - ``REQUESTS_ACCEPTED``
     - ro, clear
     - 0
     - Requests accepted by the cache.
   * - 0x24
     - ``REDIRECTS``
     - ro, clear
     - 0
     - Redirects taken.
   * - 0x28
     - ``RESTEERS``
     - ro, clear
     - 0
     - F2 resteers (one-bubble target-buffer resteers). Counted when they happen, also for a block that a
       redirect flushes later.
   * - 0x2C
     - ``INDIRECT_TRIES``
     - ro, clear
     - 0
     - Cycles spent in indirect searches (i + 2 for a search that predicts or fails at try i). Counted when
       they happen, also for a block that a redirect flushes later.
   * - 0x30
     - ``TRAINING_DROPPED``
     - ro, clear
     - 0
     - Training dropped: one for each retire pushed out of a full retire queue with training, and one for
       each row write that found the write buffer full.
   * - 0x34
     - ``DEAD_RETIRES``
     - ro, clear
     - 0
     - Retires naming an identifier not in use.
   * - 0x38
     - ``DEAD_REDIRECTS``
     - ro, clear
     - 0
     - Redirects naming an identifier not in use (also counted in 0x24).
   * - 0x3C
     - ``HINTS_ACCEPTED``
     - ro, clear
     - 0
     - Hints accepted.

The fetch after a core reset starts at the address in ``RESET_ADDR_HI`` and ``RESET_ADDR_LO``. These two
registers keep their value across a core reset and return to their reset value only with ``reg_rst_n``, so
you can set the restart address and then reset the core. Every other register returns to its reset value
with a core reset.

Resets
======

At power-up both resets are asserted together, each for at least four cycles of its running clock. Each
reset can also be asserted alone, at any time. The block samples each reset pin on each clock that it
resets, through two flops, so the synchronized reset rises just after the second edge that samples the pin
low and falls just after the second edge that samples it high. Until it rises, that clock's logic runs on
as usual, so at power-up the outputs are unknown until then: ``ic_req_valid`` and ``dec_hint_ready`` until
just after the second ``clk`` edge that samples ``rst_n`` low, and ``reg_ack`` and ``reg_rdata`` until the
third ``reg_clk`` edge that samples ``reg_rst_n`` low.

``rst_n`` alone
   Edge 1 is the first ``clk`` edge that samples ``rst_n`` low. Requests and hints still transfer at
   edges 1 and 2. ``ic_req_valid`` and ``dec_hint_ready`` fall just after edge 2, so they are low from
   cycle 3 (the cycle that ends with edge 3). From edge 3 until edge 2 after the release, ``be_*`` inputs
   are ignored and every ``clk``-domain state returns to its reset value: no block in flight, every
   identifier free, epoch 0, history 0, return stack empty, target registers invalid with rotation at 0,
   write buffer and retire queue empty, registers and counters at their reset values (``RESET_ADDR_LO``
   and ``RESET_ADDR_HI`` aside, which keep their value). Macro contents stay until the sweep that
   follows. A register access that the core side has taken by edge 2 completes with ``reg_ack``. Its read
   data is what the register held when it was read. A write performed at edge 2 or earlier lands, and a
   register that the reset clears returns to its reset value at edge 3. A write that lands during the
   reset is undone by it (a write to ``RESET_ADDR_LO`` or ``RESET_ADDR_HI`` is dropped, and the register
   keeps its earlier value), so a write to either is kept across the reset only when it lands by edge 2.
   A new access waits without ``reg_ack`` until the core leaves reset and is then performed.
``reg_rst_n`` alone
   The front end returns to idle at the third ``reg_clk`` edge that samples ``reg_rst_n`` low: ``reg_ack``
   falls, ``reg_rdata`` becomes 0, and the request level falls. ``RESET_ADDR_LO`` and ``RESET_ADDR_HI``
   return to their reset values at the third ``clk`` edge that samples ``reg_rst_n`` low, which also
   overrides a write that landed at the two edges before, and the next core reset fetches from the default
   address. Other registers and all core traffic are unaffected. An access cut by the reset is performed
   once or not at all. Its ``reg_ack`` may still rise at the first or second ``reg_clk`` edge that samples
   ``reg_rst_n`` low. A new access after the release waits until the core side has finished its half of the
   earlier handshake.

No port accepts a transfer while the logic behind it is in reset. ``ic_req_valid`` and
``dec_hint_ready`` are low during core reset, ``be_*`` inputs are ignored then, and ``reg_ack`` stays low
during a register-port reset and for new accesses during core reset.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Hint write and retire training on one target register at one edge
     - Both take effect. The entry gets the hint's target and class and the counter that the training
       gives. If the hint writes a new branch into that entry by rotation, the hint wins.
   * - Hint prefill and retire training on one table row
     - The update path runs them one after the other, the older first and the retire on a tie. The second
       works on the row as the first left it, so both updates land, in that order.
   * - Two updates to one counter row
     - Merged in the write buffer. Both counters change.
   * - Redirect and retire on the in-flight queue's read port
     - The redirect reads at edge 0. Retires wait in the retire queue for a cycle with
       ``be_redirect_valid`` low, so each redirect cycle delays them by one cycle.
   * - Redirect and a pending table write or read
     - The redirect goes first. No table cycle is granted at edges 1 and 2 of its timeline.
   * - Redirect with the request buffer full or the cache stalled
     - The buffer is flushed at edge 1. The latency stays 3. A request taken at edge 0 or 1 belongs to the
       old path.
   * - Redirect during an indirect search
     - The search is cancelled at edge 1, and its checkpoint is not written again.
   * - Redirect during a sweep
     - Taken as usual, latency 3. The sweep continues, and blocks loaded during it are predicted without
       the tables.
   * - Redirect during a register flush
     - Both take effect and the sweep continues. If a history and return-stack clear lands at the edge of
       the redirect's repair, the clear wins and the redirect address is still fetched.
   * - Redirect naming an identifier not in use
     - Always taken. Every identifier is freed, history and return stack are cleared, the redirect
       address is fetched with latency 3, and counters 0x24 and 0x38 count it. The redirect block takes
       the identifier at the tail.
   * - Redirect naming a block whose last retire is still in the retire queue
     - Outside rule 4. The identifier is still in use, so the redirect is handled as live.
   * - Redirects in consecutive cycles
     - Each is taken and counted and advances the epoch. The later one's block is fetched.
   * - Redirect in the first cycle after core reset (cycle 3)
     - No identifier is in use, so it restarts as above. The reset-address block is flushed before it
       issues, and the redirect address is offered 3 cycles later.
   * - Redirect and retire in one cycle naming one block
     - Both are taken. The retire reads the checkpoint after the redirect, and the block stays live.
   * - Retire naming an identifier not in use
     - Ignored, counted in 0x34.
   * - Retire while the retire queue holds four
     - The oldest held retire leaves without training (counted in 0x30 if it had training) and frees its
       identifier if it was last. The new retire is held.
   * - Retire during a sweep
     - Its identifier is freed as usual. Its training is discarded and not counted.
   * - Redirect or retire in cycle 1 or 2 after the release of core reset
     - Ignored and not counted, because the synchronized reset is still asserted until edge 2.
   * - Retire in the first cycle after core reset (cycle 3)
     - No identifier is in use, so it is ignored and counted in 0x34.
   * - Last retire naming an identifier younger than the oldest in use
     - Outside rule 1. Identifiers are freed in order, so it frees every older one too.
   * - Hint in the first cycle after core reset
     - ``dec_hint_ready`` is low until cycle 259 after the release, so the hint waits.
   * - Hint in the first cycle after a register-port reset alone
     - Unaffected. It is accepted as usual.
   * - Hint while the write buffer is full
     - ``dec_hint_ready`` stays low until a row is written.
   * - Hint write and target-register flush at one edge
     - The flush wins. Every target register is invalid after that edge.
   * - Table flush against pending writes and reads
     - Pending writes, reads and the running job are discarded and not counted. Every prediction macro
       row reads zero after the sweep. A hint already accepted keeps its target-register write and loses
       its prefill.
   * - History and return-stack clear while a block advances
     - The clear wins at that edge. Checkpoints keep their values, so a later redirect to an older block
       restores the history it saved.
   * - Counter clear and count at one edge
     - The clear wins.
   * - Register access in the first cycle after core reset
     - Performed normally.
   * - Register access in the first cycle after a register-port reset
     - Waits until the core side has finished any earlier handshake, then is performed normally.
   * - Hint, ``CONTROL`` write or table write while blocks are in flight
     - A target-register write or ``CONTROL`` write takes effect at one edge, and a table write reaches
       prediction only when the row is written to its macro. Which blocks in flight see it is free, so a
       test must not depend on it.

Cycle rules
===========

The testbench checks these rules on every run. Cycle 1 is the cycle that ends with the first ``clk`` edge
that samples ``rst_n`` high (the release cycle), and cycle 0 of a redirect is the cycle in which
``be_redirect_valid`` is high.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Rule
     - Value
   * - ``ic_req_valid``, ``dec_hint_ready`` during core reset
     - 0 from cycle 3 after ``rst_n`` falls (cycle 1 ends with the first edge that samples it low) until
       cycle 4 after the release.
   * - First request after core reset
     - ``ic_req_valid`` first high in cycle 5 with address 0x0000_0001_0000, identifier 0, epoch 0, not
       taken, unless a redirect arrives in cycle 3.
   * - ``dec_hint_ready`` after core reset
     - Low up to cycle 258, high from cycle 259 unless held for another reason.
   * - ``STATUS[0]`` after core reset or table flush
     - 1 until the 256th sweep row is written (edge 258 after a core reset release).
   * - Redirect latency
     - Exactly 3. The redirect address shows with ``ic_req_valid`` in cycle 3, unless another redirect
       arrives in cycle 1 or 2. The specification's limit is 4.
   * - Request stability
     - ``ic_req_valid`` stays high with unchanged fields until the transfer, except for the flush in cycle
       2 of a redirect and a core reset.
   * - ``dec_hint_ready``
     - A function of registers and the synchronized core reset only.
   * - Epoch
     - 0 after core reset, one more for every redirect.
   * - Identifiers
     - Consecutive modulo 64, from 0 after core reset, from X + 1 after a redirect naming live X, from
       the tail after a redirect naming a free identifier.
   * - ``ic_req_addr[1:0]``, ``ic_req_exit_slot``
     - Bits 1:0 are 0. The exit slot is 0 to 5, and 0 when not taken.
   * - ``reg_ack``
     - From a ``reg_clk`` flop, high within 8 ``reg_clk`` cycles of the first edge that samples ``reg_req``
       high while the core is out of reset. ``reg_rdata`` is stable while ``reg_ack`` is high. It falls
       within 8 ``reg_clk`` cycles of the first edge that samples ``reg_req`` low.

Cycles without a request
========================

A cycle without a request is one in which ``ic_req_ready`` is high and ``ic_req_valid`` is low. Only the
causes below may produce one. The testbench sums their allowances over the run and reports every cycle
without a request beyond that sum as ``FIGURE lost_cycles``, whose limit is 0.

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - Cause
     - Cost in cycles
     - How the testbench finds it
   * - Core reset
     - Every cycle up to cycle 4 after the release
     - From ``rst_n``.
   * - Redirect
     - 3 (cycles 0 to 2)
     - From ``be_redirect_valid``.
   * - Target-buffer resteer
     - 1 per resteer
     - Counter 0x28.
   * - Indirect search
     - i + 2 for a search that predicts or fails at try i (1 to 3). A failed search goes on at the target
       that the target buffer holds for the branch itself, so fetch never waits for a redirect.
     - Counter 0x2C, which counts exactly these cycles.
   * - Table port cycles (hint prefill and training, read cycles included)
     - Up to 2 per hint, up to 4 per retire of a direct branch, up to 11 per retire of an indirect branch,
       0 per retire without a branch
     - Counted from the hints accepted and the retires sent. Rows that merge or do not change cost less.
   * - Identifier reserve at its limit
     - Every cycle in which 57 or more identifiers are in use and the next block is not the first after a
       redirect
     - The in-use count of ``STATUS[8:2]``, which the testbench can also see each cycle at the
       ``status_ids_in_use`` input of ``bpu_regs``.
   * - Stalled cache
     - 0 beyond the stall itself
     - Cycles with ``ic_req_ready`` low are not counted. The request buffer covers the restart.
   * - Sweep
     - 0
     - Fetch runs through the sweep with the tables masked.

The table port costs are bounds. A hint costs one read and one row write. A retire of a direct branch costs
one read and up to three row writes (target-buffer way, bimodal and global rows). The walk of an indirect
branch costs up to five reads and six row writes. A cycle in which the request buffer is already full costs
nothing, but a write granted right after a stall can cost the cycle after it.
