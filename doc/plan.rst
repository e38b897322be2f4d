==========================
Dickite-BPU specification
==========================

Dickite-BPU is the branch predictor and fetch-address generator of one core of a 32-core server
processor. Every cycle it names the next 32-byte fetch block (two bundles of three slots) and offers it to
the instruction cache above it. It is one flat block (``bpu``) in ASAP7 with 15 SRAM macros, closed at
1.25 ns (800 MHz) at the SS corner (0.63 V, 100 C). Because the block has one level, its own timing is its
flat timing, and no budget is shared with a level below it.

What you see at the ports and registers (port list, address format, hint classes, register map, protocols,
reset behaviour and every cycle rule that the testbench checks) is in the Interface specification. This
document gives the design behind it, the memories, the floorplan, clocking, scan and power grid, and
derives the main sizes and margins.

Every timing figure in this document rests on typical-only macro views derated by 10%, so every such
figure is an estimate.

RTL freeze
==========

The RTL is frozen at commit ``b7c4685``, the RTL of runs ``place-11`` to ``place-12``, ``cts-11`` to
``cts-12`` and ``route-11``. From there on an RTL change needs a reason from a report, a review finding or a
failing test, and names it. The floorplan script sizes the core from the synthesized cell area, so the
outline follows the RTL and the synthesis script. The base outline of the present netlist (run
``place-31``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Present netlist (``place-31``)
   * - core
     - 237.492 x 114.750 um
   * - die (width x height)
     - 241.812 x 119.070 um
   * - die area
     - 28,792.6 um2 (limit 28,900 um2)
   * - starting utilization, base and short
     - 50.00% and 54.36%

Parameters
==========

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Name (``bpu_pkg``)
     - Value
     - Note
   * - ``TargetEntries``
     - 24
     - Parameter, allowed 8 to 24. The first synthesis gave 42,028 cells at 16 entries and 45,578 at
       24, so 24 lands nearest the planned 50,000 (runs ``synth-1`` and ``synth-2``).
   * - ``AddrWidth``
     - 48
     - Byte addresses, bits 1:0 always zero.
   * - ``IdWidth``, ``InflightEntries``
     - 6, 64
     - In-flight identifiers.
   * - ``EpochWidth``
     - 3
     - Redirect epoch.
   * - ``HistoryWidth``
     - 16
     - Global history, bit 0 newest.
   * - ``RasEntries``
     - 32
     - Return stack.
   * - ``Reserve``
     - 8
     - Identifiers kept for redirects (R, derived below).
   * - ``RetireQueueDepth``
     - 4
     - Retires held between capture and freeing.
   * - ``WriteBufferDepth``
     - 4
     - Rows of 128 bits.
   * - ``IndirectTries``
     - 4
     - Virtual branches per indirect branch.
   * - ``SweepRows``
     - 256
     - Rows cleared after every core reset and table flush.

Pipeline
========

The pipeline has three stages. F0 chooses the next fetch block, loads it into the fetch-address register
(FA) and drives the address pins of the fourteen prediction macros in the same cycle. F1 evaluates the
block in FA. F2 holds the registered final choice of the block that left F1, and its request waits in the
request buffer at the north edge.

F1
--

While FA holds block A with entry slot e, the following happens in one cycle.

* The target registers compare A[47:5] with every valid entry. Each hitting entry votes for its slot (a
  ``DYNAMIC`` entry by its counter bit 1, ``STATIC_NOT_TAKEN`` never, every other class always, a
  ``RETURN`` only while the return-stack top is valid). The resolver (``bpu_resolver``) picks the first
  voting slot at or after e. This is the target-register choice: taken, slot, and target (the entry's
  target, or the return-stack top for a ``RETURN``).
* The macros return A's rows (read at the edge that loaded A into FA, or held in the copy registers when A
  was held). The four target-buffer ways are compared with A's tag, the direction counters of the six slots
  are selected, and the merge below gives the final choice.
* F0 computes the next block from the target-register choice (zero bubble).

The final choice takes, for each slot s from e upwards, the first slot whose branch is taken:

1. If the target buffer holds a branch at s (the lowest hitting way with slot s), it is taken when its
   class is ``DYNAMIC`` and the direction counter says taken, never for ``STATIC_NOT_TAKEN``, and always
   otherwise. A ``RETURN`` is skipped while the return-stack top is invalid. The target is the return-stack
   top for a ``RETURN``, the result of the indirect tries for an indirect branch that no target register
   holds (see Indirect prediction), and otherwise the target register's target if one holds the branch,
   else the target-buffer target.
2. If only a target register holds the branch at s, its vote and target are used.
3. Otherwise the slot is not taken.

The direction counter of a ``DYNAMIC`` target-buffer branch is the global-history counter when the entry's
chooser bit is 1 and the bimodal counter when it is 0. The tables contribute nothing, and the target
registers alone decide, when ``tb_enable`` is 0 and for a block that F0 loaded during a sweep. With only
``direction_enable`` at 0, a ``DYNAMIC`` branch found in the target buffer uses the counter of a target
register that holds it, and is not taken when none does. With ``tr_enable`` at 0 the target registers are
ignored, as if none held the branch.

Advance and issue
-----------------

Block A leaves F1 (advances) at the end of its F1 cycle unless F0 holds or A is dropped. When A advances:

* its request (address, identifier, epoch, taken, exit slot) enters the request buffer,
* it takes the next identifier and its checkpoint is written into the in-flight queue at that identifier,
* the global history shifts in A's final taken bit (``history <= {history[14:0], taken}``),
* the return stack pushes the return address when the final exit is a taken ``CALL`` or ``INDIRECT_CALL``
  and pops when it is a taken ``RETURN``,
* the F2 register takes the final choice and a resteer flag, set when the final choice (taken, slot,
  target) differs from the target-register choice that F0 followed, or a search flag when an indirect
  search starts (see Indirect prediction).

The return address of a call at slot s of block B is ``{B, 5'b10000}`` for s below 3 and
``{B + 1, 5'b00000}`` otherwise. The sequential successor of any fetch address is the next block at
entry slot 0.

A block that F0 loads is indexed with the global history of every block issued before it. F0 does not
wait for A's final choice. It hashes with the history shifted by the taken bit of the target-register
choice, and whenever A's final choice differs from that choice, the resteer that follows drops the block.
A history clear by register write applies to the blocks that F0 loads after it.

F0
--

F0 chooses the next FA content in this order:

1. a captured redirect (redirect address, history and return stack repaired from the checkpoint),
2. a registered F2 resteer (the final target, or the sequential successor of A when the final choice is
   not taken), which drops the block then in F1,
3. an indirect search in progress (F0 presents the next try's macro indices and loads no block),
4. the target-register choice of the block in F1 when it is taken,
5. the sequential successor of the block in F1.

F0 holds (FA keeps its block, and a pending resteer or try waits) in a cycle in which any of the following
is true. Every condition comes from a register.

* The request buffer holds two entries.
* The update path owns the macro ports in this cycle.
* Fewer than R = 8 identifiers are free and the block is not the first after a redirect.
* The core is in reset.

A redirect is never held. The grant logic of the update path gives no macro cycle for the edge at which F0
loads a redirect nor for the edge after it, at which the redirect block advances. It sees
``be_redirect_valid`` and the redirect capture register for this.

A dropped block issues no request, takes no identifier, and never touches the history or the return
stack. A held block is evaluated again in the next cycle from the copy registers, which capture the macro
outputs in the cycle after every read. F1 uses the live macro outputs when the read happened at the
previous edge and the copies otherwise.

Request buffer
--------------

The request buffer (``bpu_fetch_request``) is a FIFO of two entries. It drives every ``ic_req_*`` output
from its registers, with no bypass. An entry stays at the head with the same contents until the cache takes
it. A redirect flushes the buffer at edge 1 of its timeline. Its registered count gives the F0 hold, so F0
never depends on ``ic_req_ready`` in the same cycle. After a stall of any length, requests follow each
other in every cycle once ``ic_req_ready`` returns, because the second entry covers the cycle in which the
held block advances.

Redirect timeline
-----------------

The timeline counts edges from edge 0, the first clock edge at which ``be_redirect_valid`` is sampled high,
and calls the cycle that ends with edge n cycle n.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Time
     - Action
   * - cycle 0
     - ``be_redirect_valid`` is high. The in-flight queue read address is ``be_redirect_id`` straight from
       the pin and the read enable is ``be_redirect_valid``.
   * - edge 0
     - The capture registers take ``be_redirect_*``. The checkpoint is read. An old-path request may be
       taken by the cache.
   * - cycle 1
     - The checkpoint is out of the macro. The identifier is judged live or free. F0 selects the redirect
       address and hashes its global index with the repaired history.
   * - edge 1
     - FA takes the redirect address and the macros are read. The request buffer, the block in F1, the F2
       register and any indirect search are flushed. The epoch advances. Every identifier younger than the
       named one is freed (every identifier, for a free one). History and return stack are repaired. An
       old-path request may still be taken at this edge, with the old epoch.
   * - cycle 2
     - The redirect block is in F1. ``ic_req_valid`` is low.
   * - edge 2
     - The redirect block advances into the request buffer with the next identifier and the new epoch.
   * - cycle 3
     - ``ic_req_valid`` is high with the redirect address.

The redirect latency is therefore 3 cycles against the specification's limit of 4. A redirect that arrives
in cycle 1 or 2 of an earlier one starts its own timeline and the earlier redirect block is flushed.

Reset and first fetch
---------------------

Edge 1 is the first clock edge at which ``rst_n`` is sampled high. The core reset synchronizer releases
after edge 2. FA takes the reset address at edge 3, the first block advances at edge 4, and
``ic_req_valid`` is first high in cycle 5. The sweep writes row k of all fourteen prediction macros at edge
3 + k, so rows 0 to 255 are written at edges 3 to 258. Fetch runs sequentially through the sweep with the
tables masked, and a block that F0 loads during a sweep stays masked until it leaves F1.
``dec_hint_ready`` is first high in cycle 259. The first identifier issued is 0 and the first epoch is 0.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Module
     - Function
   * - ``bpu``
     - Top level. Instantiates every unit and the 15 macro wrappers.
   * - ``bpu_next_address``
     - F0 mux, FA with its valid and mask bits, global-index hashing, hold and drop logic, copy-register
       select.
   * - ``bpu_target_registers``
     - ``TargetEntries`` entries, 43-bit block compare, slot votes, rotation write, counters.
   * - ``bpu_resolver``
     - Six-slot first-taken picker with entry slot, used for the target registers and the target buffer.
   * - ``bpu_target_buffer``
     - Tag compare and way select of the four ways, final-choice merge, F2 register.
   * - ``bpu_direction``
     - Bimodal and global counter select, history register.
   * - ``bpu_return_stack``
     - 32 entries in flip-flops with valid bits.
   * - ``bpu_indirect``
     - Virtual-branch tries and their registered result.
   * - ``bpu_inflight_queue``
     - Identifiers, epoch, checkpoints, redirect repair, retire queue.
   * - ``bpu_update``
     - Retire training, indirect walk, write buffer, macro port arbitration, sweep.
   * - ``bpu_hint``
     - Hint intake, ``dec_hint_ready``, target-register write, prefill job.
   * - ``bpu_fetch_request``
     - Two-entry request buffer at the north edge.
   * - ``bpu_regs``
     - Register port front end on ``reg_clk``, crossing, registers and counters on ``clk``.
   * - ``bpu_clock_control``
     - Root clock gates and their enables.
   * - ``bpu_clock_gate``, ``bpu_sync``, ``bpu_reset_sync``
     - Wrappers of the ICG cell, the two-flop synchronizer and the reset synchronizer.
   * - ``bpu_sram_256x64``, ``bpu_sram_256x128``, ``bpu_regfile_64x64``
     - Macro wrappers.

Target registers
----------------

Each entry holds a valid bit, the branch address (bits 47:2, so block and slot), the target (bits 47:2), the
hint class and a 2-bit counter. The macro index fields of the target are address bits, and they travel
with the target through a separate narrow select, so F0 selects indices as it selects addresses and only
the history hash follows the mux. A hint writes the entry that already holds its branch address (target and
class change, the counter stays) or else the entry named by the rotation counter, which then advances
modulo ``TargetEntries``. A new entry starts with counter 2 for ``DYNAMIC`` and 3 for every other class. A
``RETURN`` entry stores a zero target. Retire training finds its entry by branch address, never by entry
number, and a ``DYNAMIC`` retire moves the entry's counter one step, whatever the entry's class, toward the
resolved direction. A target register flush clears every valid bit and leaves the rotation counter as it
is.

Return stack
------------

The return stack has 32 entries with valid bits and a 5-bit pointer that names the top entry. A push
increments the pointer, writes the entry and sets its valid bit. A pop decrements the pointer and leaves
the valid bits as they are. The pointer wraps, so an overflow overwrites the oldest entry. A reset or a
clear sets the pointer to 0 and clears every valid bit. A restore sets the pointer only, and wins over a
push or pop at the same edge. With ``ras_enable`` at 0 the stack is still pushed and popped, but its top
is treated as invalid for prediction.

The top entry and the entry below it are also held in registers, so that fetch never selects the top by
the pointer. A push or pop is staged for one cycle and applied to the entries at the next edge, while the
stack outputs already show the staged action. The late final choice therefore loads only the staged flags
and the return address. A restore reads its top from the entries, or from a staged push that writes the
same entry, and the entry below it follows one cycle later.

A redirect restores the pointer but not the entries. An entry that a wrong-path block pushed therefore
stays above the restored pointer with its valid bit set until a later push overwrites it. Entries at and
below the restored pointer are intact unless the wrong path popped and then pushed. Such a push overwrites
an entry at or below the restored pointer that the correct path still needs, and the return that uses it
mispredicts once and is repaired by its redirect.

Direction
---------

The counters are 2-bit saturating counters, taken when bit 1 is set. The sweep leaves them at 0. The
history register holds 16 bits with bit 0 newest. The global index of block A is
``g = A[17:5] ^ history[12:0]`` (13 bits) with the history defined under Advance and issue. The target
buffer's chooser bit picks the table for a ``DYNAMIC`` branch.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 20 20 8 52

   * - Group
     - Macro
     - Count
     - Organisation
   * - target buffer
     - ``fakeram_256x64``
     - 8
     - 4 ways of 256 sets. Way w is a stack of two macros, lo (upper in the band) and hi (lower).
   * - bimodal table
     - ``fakeram_256x64``
     - 2
     - One 128-bit row per index, 8 blocks of 16 bits. Macro 0 holds row bits 63:0, macro 1 bits 127:64.
   * - global-history table
     - ``fakeram_256x128``
     - 4
     - One 512-bit row per index, 32 blocks of 16 bits. Macro m holds row bits 128m+127:128m.
   * - in-flight queue
     - ``fakeregfile_64x64``
     - 1
     - One checkpoint per identifier. Write port at issue, read port for redirects and retires, both on
       ``clk``.

Every macro sits behind its wrapper. The project's own models of the three macros (overwrite on write, read
data valid only in the cycle after a read, the kit's pins) replace the kit's models in simulation. Macro
contents are unknown at power-up. The sweep clears the fourteen prediction macros. The in-flight queue is
never cleared, because a row is written at issue before any read of a live identifier, and the read data of
a free identifier must never reach a register.

Index functions
---------------

.. list-table::
   :header-rows: 1
   :widths: 24 28 48

   * - Table
     - Row index
     - Field within the row
   * - target buffer
     - ``A[12:5]`` (set)
     - Tag ``A[47:13]`` (35 bits) and slot, compared in all four ways.
   * - bimodal
     - ``A[15:8]``
     - Block field k = ``A[7:5]`` at row bits 16k+15:16k, counter of slot s at field bits 2s+1:2s.
   * - global history
     - ``g[12:5]``
     - Macro ``g[4:3]``, field f = ``g[2:0]`` at bits 16f+15:16f of that macro's word, counter of slot s
       at field bits 2s+1:2s.
   * - in-flight queue
     - identifier
     - Whole word.

Field bits 15:12 (slots 6 and 7) are unused and stay zero.

Target-buffer word
------------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Macro
     - Bits
     - Field
   * - lo
     - 63
     - valid
   * - lo
     - 62:28
     - tag, ``A[47:13]``
   * - lo
     - 27:25
     - slot (0 to 5)
   * - lo
     - 24:22
     - class
   * - lo
     - 21:20
     - use counter for replacement (2 bits, saturating)
   * - lo
     - 19
     - chooser (1 global table, 0 bimodal)
   * - lo
     - 18
     - virtual (1 for virtual branches 1 to 3 of an indirect branch, see Indirect prediction)
   * - lo
     - 17:0
     - zero
   * - hi
     - 45:0
     - target bits 47:2
   * - hi
     - 63:46
     - zero

Several ways may hit one block, for different slots. If two ways hold one slot, the lowest way wins and the
targets are never combined. An insert goes into the way with the lowest use counter (the lowest way on a
tie) with use 1 and chooser 0.

Checkpoint
----------

The checkpoint is written at issue into the 64-bit row of the block's identifier.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 15:0
     - global history before the block
   * - 20:16
     - return-stack pointer before the block
   * - 21
     - return-stack top valid before the block
   * - 23:22
     - return-stack action of the block (0 none, 1 push, 2 pop)
   * - 25:24
     - source of the final choice (0 none or sequential, 1 target register, 2 target buffer, 3 indirect
       tries)
   * - 27:26
     - try that predicted (0 to 3) with source 3, otherwise 0
   * - 29:28
     - counter value that predicted (the target register's counter for a target-register choice, the
       direction or global counter for a target-buffer or try choice, 0 otherwise)
   * - 30
     - predicted taken
   * - 33:31
     - exit slot (0 when not taken)
   * - 46:34
     - global index g of the block
   * - 63:47
     - zero

A block that starts an indirect search is written at issue with source 3 and try 0. When the search ends,
the same row is written again with the try and counter that predicted, or with source 0 when the search
failed. The write port is free then, because no block issues during a search. A search cancelled by a
redirect writes nothing.

Indirect prediction
===================

Indirect targets follow the method of "Virtual Program Counter (VPC) Prediction" (IEEE Transactions on
Computers, 2009), Section 3. An indirect branch at slot s of block A is treated as a chain of four virtual
branches. Virtual branch i has the block number ``V_i = A[47:5] ^ HashValue[i]`` and slot s. It is looked
up in the target buffer like a real branch (set and tag from V_i), and its direction counter is the
global-history counter at ``g_i = V_i[12:0] ^ (H << i)[12:0]``, where H is the history before A and zeros
enter at bit 0. Virtual branch 0 is the branch itself.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - i
     - ``HashValue[i]`` (43 bits)
   * - 0
     - ``43'h000_0000_0000``
   * - 1
     - ``43'h1D8_E4E2_7C47``
   * - 2
     - ``43'h3B1_C9C4_F88E``
   * - 3
     - ``43'h6E0_B8A7_D31D``

Virtual branches 1 to 3 are held as virtual entries (virtual bit set), and every other entry is real.
Virtual branch 0 hits a real entry with its tag and slot and class ``INDIRECT`` or ``INDIRECT_CALL``.
Virtual branches 1 to 3 hit only a virtual entry with their tag and slot.

A virtual entry can fall on the block and slot of a real branch of any class, ``INDIRECT`` and
``INDIRECT_CALL`` included. The two are then separate entries and may both be held, in different ways.
Fetch of a block sees only its real entries, so a virtual entry never makes a slot taken and never starts
a search. A search starts only from a real ``INDIRECT`` or ``INDIRECT_CALL`` entry, which a retire or hint
of an indirect branch at that block and slot wrote. The code at that slot may have changed since (another
program at the same addresses, or code rewritten in place), and the back end then owes no redirect for it,
so fetch never waits after a search. Retire training and hint prefill of a real branch never match a
virtual entry, and a walk never matches a real entry at virtual branches 1 to 3.

Prediction
----------

A search runs only when a real entry holds the indirect branch, no target register holds it, and
``direction_enable``, ``indirect_enable`` and ``tb_enable`` are all 1. With ``direction_enable`` or
``indirect_enable`` at 0 an indirect branch found in the target buffer uses that entry's target, like a
jump.

Try 0 is part of A's F1. If its counter says taken, its target is A's final target and F2 resteers to it
with one bubble. If not, A still issues as taken at slot s (an indirect branch is always taken) and the
search goes on with tries 1 to 3. F0 presents one try per cycle and loads no block, and the block that
followed A into F1 is dropped. Each try's rows arrive in the cycle after it was presented. Its result (hit,
counter, target) is registered at the end of that cycle, and F0 loads the predicted target in the next
cycle. The tries are presented without waiting for the previous result, so a try presented after the
predicting or failing one is ignored. The search stops at the first try that predicts (hit and counter
taken), at the first miss, or after try 3. A search that ends without a prediction loads the target of the
branch's own entry (try 0) in the same way, which is what a target buffer alone would predict. A wrong
target is then repaired by the back end's redirect like any misprediction.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Cycle
     - Action (A in F1 in cycle c, predicted by try i or failing there)
   * - c
     - Try 0 hits with its counter not taken. A issues at edge c, and the block after it enters FA.
   * - c + 1
     - That block is dropped. F0 presents try 1.
   * - c + k
     - For k from 1 to 3, F0 presents try k, and for k above 1 the rows of try k - 1 are examined.
   * - c + i + 1
     - Try i's rows are examined and predict or fail. The result is registered.
   * - c + i + 2
     - F0 loads the predicted target, or the entry's own target after a failure.
   * - c + i + 3
     - The target block is in F1.

A search that predicts or fails at try i (1 to 3) thus costs i + 2 cycles without a request. Counter 0x2C
counts these search cycles. A hold during a search delays the next presentation by one cycle.

Training walk
-------------

The retire of an indirect branch walks the virtual branches in order, starting at 0, with the history
saved in the checkpoint. At each step the block reads the target-buffer set and the global counter of that
virtual branch.

* When the virtual branch misses, the resolved target is written there (use 1, the branch's class) and its
  counter is set to 2, and the walk ends. At virtual branch 0 the write reuses the way of a real entry with
  the branch's tag and slot and another class, if any. Every other write takes the way with the lowest use
  counter, like any insert, so a virtual entry may evict a real branch but never takes over its entry.
* When it hits with the resolved target, its counter moves up, its use counter moves up, and the walk ends.
* When it hits with another target, its counter moves down, the step remembers it if its use counter is the
  lowest so far (the lowest i on a tie), and the walk goes on.

After four hits without a match, the remembered virtual branch takes the resolved target and its counter
is set to 2. That last step reads its rows once more.

In-flight queue and identifiers
===============================

Identifiers are allocated in order at the tail and freed in order at the head, so the in-use count is
tail minus head (0 to 64). A block's identifier is in use (live) from its issue until it is freed.

Retire queue
------------

A retire whose identifier is live in its own cycle is captured at edge 0 and held in the retire queue.
Any other retire is counted (0x34) and ignored. The queue holds at most four retires, counted from capture
until the edge at which each leaves.

* A retire that needs no training (``be_retire_branch`` 0, or training discarded by a sweep) leaves when
  it reaches the head, at the next edge at the earliest.
* A retire with training reads its checkpoint at the end of the first cycle in which it is at the head and
  ``be_redirect_valid`` is low. It leaves at the first later edge at which the update path is free, and
  its training starts at that edge.
* A retire captured while four are held, with none leaving at that edge, pushes the oldest out. The oldest
  leaves at once without training, and counter 0x30 counts it if it had training.

A retire that leaves with ``be_retire_last`` set frees every identifier up to and including its own. The
earliest free for a retire in cycle 0 is at edge 1 without training and at edge 2 with it, and normal issue
sees the freed identifier in the following cycle.

Redirect repair
---------------

A redirect's identifier is live when it is in use in the redirect's cycle and still in use after edge 0.
For a live identifier:

* history becomes ``{ckpt.history[14:0], be_redirect_taken}`` when ``be_redirect_branch`` is 1, and
  ``ckpt.history`` otherwise,
* the return-stack pointer becomes the pointer after the block's own action when the resolved branch is the
  predicted exit (``be_redirect_branch`` set, ``be_redirect_slot`` equal to the exit slot, predicted
  taken), the pointer before the block minus one when the resolved branch is another taken ``RETURN``, and
  the pointer before the block otherwise,
* every identifier younger than the named one is freed, and the redirect block takes the next one.

A taken ``CALL`` that was not the predicted exit restores the pointer before the block without a push, so
its return mispredicts once.

For a free identifier the redirect is still taken. Every identifier is freed (head set to tail), history
and return stack are cleared, the redirect address is fetched, and counter 0x38 counts it. The redirect
block takes the identifier at the tail.

Derivation of R
---------------

Normal issue needs at least R free identifiers, so after it at least R - 1 are free. A redirect block may
issue with fewer, and it needs one. The free count F only falls below R - 1 through redirects that name
the youngest block, and each of those adds one named block. Let N be the number of live blocks that a
redirect has named. No event lowers F + N below R - 1, as the cases show.

* A redirect naming the youngest block lowers F by one and raises N by one.
* A redirect naming an older block frees at least one identifier.
* A retire that frees a named block raises F as it lowers N.
* Normal issue leaves F at R - 1 or more.

The back end keeps at most B = 3 named blocks live from its own view. A named block whose last retire has
been sent stays live here until that retire leaves the retire queue, and the queue holds at most
``RetireQueueDepth`` = 4 retires. So N is at most B + 4 = 7 after any redirect, and at most 6 before a
redirect that names a new block. F is then at least R - 1 - 6, and the
redirect finds an identifier when this is 1 or more. A redirect that names an already named block frees
at least one identifier, because its own earlier redirect block is younger. This gives

   R = B + RetireQueueDepth + 1 = 3 + 4 + 1 = 8.

The queue bound of four is why a fifth retire pushes the oldest out instead of waiting.

Update path
===========

The update path (``bpu_update``) runs one job at a time. A job is either a hint prefill or the training of
one retire. A hint's prefill and a retire's training start in the order in which the two were captured,
the retire first when both were captured at one edge. A prefill therefore also waits for an older retire
whose checkpoint read is held back by redirects. A job is a list of steps. Each step needs one macro read
cycle, which is skipped when every row it needs is already in the write buffer, and in the cycle after the
read it merges its changed rows into the write buffer. The read cycle reads every row the step needs at
once: all four ways of one target-buffer set, plus the bimodal and global-history rows for a ``DYNAMIC``
retire, plus one global-history row for a walk step. A row in the write buffer replaces the macro's data
for that row.

Retire training
---------------

When the training of a retire with a branch starts, the target register holding its branch address is
trained (when the retire's class is ``DYNAMIC``, whatever the entry's class). The job then has one step,
or the walk for ``INDIRECT`` and ``INDIRECT_CALL``.

* The prediction was right when (predicted taken and exit slot equal to the branch's slot) equals the
  resolved direction.
* In the target buffer, the real entry holding the branch's tag and slot takes the branch's class. It also
  takes the resolved target if the branch was taken and is not a ``RETURN``, and its use counter moves up
  when the prediction was right. A missing branch is inserted only when it was taken.
* For a ``DYNAMIC`` branch, the bimodal counter (indexed by address) and the global counter (index from
  the checkpoint) both move one step toward the resolved direction. When exactly one of them predicted the
  resolved direction, the entry's chooser bit is set to that table. This applies also to an entry that
  the training inserts.
* A row whose contents do not change is not written, so a saturated counter causes no write.

The ``CONTROL`` enables affect prediction only. Training goes on with any of them at 0.

Write buffer and arbitration
----------------------------

The write buffer holds four entries, each a macro group (target-buffer way 0 to 3 as its lo and hi pair,
the bimodal pair, or global macro 0 to 3), an 8-bit row index and 128 bits of data. An update to a row in
the buffer merges there. A write cycle writes the oldest entry of every group present and removes them. If
a retire's row finds the buffer full, that row is dropped and counter 0x30 counts it. A hint's row waits
for a free entry instead, and the hint is held meanwhile.

The update path asks for a macro cycle through a registered grant, decided in the cycle before. The grant
is never given during a sweep, nor for the cycle after one in which ``be_redirect_valid`` or the redirect
capture register is valid. Otherwise it goes, in order, to:

1. a write when the write buffer is full,
2. a write when fetch is stalled (request buffer full) and the buffer holds a row,
3. a waiting read,
4. a write when the buffer holds a row.

F0 holds in every granted cycle.

Hint intake
-----------

``bpu_hint`` accepts a hint at edge h, writes the target register at edge h + 1, and starts the prefill job
at the first later edge at which the update path is free and every retire with training captured up to
edge h has started its training or been pushed out of the retire queue. ``dec_hint_ready`` is registered
and is high when no hint is held, the write buffer has a free entry, and neither a sweep nor a core reset
is in progress.
The prefill reads the set, updates the way holding the branch's tag and slot (target and class, counters
kept), or inserts it. Prefill and training thus keep one branch in one way.

Sweep and flushes
-----------------

A sweep follows every core reset and every table flush (``FLUSH[1]``). It writes zeros to row 0 to 255
of all fourteen prediction macros, one row per cycle, and F0 reads no macro meanwhile. A table flush
empties the write buffer, cancels the running job and a held hint's prefill, marks the block in FA and any
running search as masked, and removes the training of every queued retire. Training that arrives during a
sweep is discarded and not counted.

Sizes and margins
=================

Resteer loop
------------

The loop runs from FA through the 16-entry compare, the resolver and the next-address mux back to FA and
to the address pins of the fourteen prediction macros, in one cycle at SS.

.. list-table::
   :header-rows: 1
   :widths: 78 22

   * - Part
     - ps
   * - FA clock to Q (SDFHx4, 23 fF)
     - 90
   * - 43-bit block compare in 24 entries (the compare is parallel, so the entry count adds fanout only)
     - 210
   * - slot qualify and six-slot resolve over all entries
     - 170
   * - 24-way target and index select (one more AND-OR level than 16)
     - 165
   * - next-address mux and history hash
     - 100
   * - fanout to 48 flops and 14 macros, up to 150 um
     - 200
   * - macro address setup with the 10% derate (50 ps)
     - 55
   * - uncertainty and 5% OCV on data and clock
     - 100
   * - skew between FA and the macro clock pins
     - 40
   * - total
     - 1,130
   * - margin to 1,250
     - 120

A stock-synthesis model of the loop placed in this floorplan measured -92 ps at SS in LVT with ideal
clocks, and +122 ps in SLVT. The loop cone (about 18% of the cells) is therefore planned in SLVT from the
start, and the macro clock pins are balanced against FA.

F1 read path
------------

The path runs from the macro clock pins through the read data, the tag compare and the merge to the F2
register and the request buffer.

.. list-table::
   :header-rows: 1
   :widths: 78 22

   * - Part
     - ps
   * - macro clock to Q with the 10% derate (218 ps)
     - 240
   * - channel wire
     - 25
   * - tag compare and way select
     - 210
   * - wire up to the strip
     - 45
   * - resolver and merge with the target-register choice
     - 220
   * - flop setup
     - 30
   * - uncertainty and 5% OCV
     - 100
   * - skew
     - 40
   * - total
     - 910
   * - margin to 1,250
     - 340

This path is why a target-buffer resteer and an indirect try result are registered before F0 uses them.
Feeding the try result straight to F0 would add the F0 mux, the fanout and the macro setup (355 ps) to
880 ps and leave 15 ps of margin. Both paths must come within 5% of the period (-62.5 ps) in placed
timing at SS, with scan flops, clock gates, OCV and uncertainty, before routing starts. The SLVT share of all cells stays
at or below 35%. The first placement run sets both slacks and the share, and the SLVT-share script reports
the share.

Port budgets
------------

Each row gives what is left of the 1,250 ps period after the external delay and 35 ps of setup
uncertainty, before OCV.

.. list-table::
   :header-rows: 1
   :widths: 24 14 12 50

   * - Path
     - External
     - Left
     - What must fit
   * - ``ic_req_*`` out
     - 450 ps
     - 765 ps
     - Request-buffer clock to Q and the wire to the north pins.
   * - ``ic_req_ready`` in
     - 450 ps
     - 765 ps
     - Request-buffer pop. The root gates take the request buffer's registered full flag instead of the
       pin, so no pin path ends at a root gate.
   * - ``dec_*``
     - 500 ps
     - 715 ps
     - Hint capture at the east end of the strip, ``dec_hint_ready`` flop to pin.
   * - ``be_*`` in
     - 650 ps
     - 565 ps
     - Capture flops at the west end and the in-flight queue read address (55 ps setup with derate), so
       that macro sits at the west edge.
   * - ``reg_*``
     - 2,000 ps
     - 2,965 ps
     - On ``reg_clk`` (5 ns).

Floorplan
=========

Outline
-------

Utilization is the standard-cell area C over the core area left free by the macros. C is the cell area of
the netlist that enters the floorplan (scan flops in, before placement buffering) plus a reserve for the
hold buffers that the macro inputs will need. The macros' 50 ps hold with the 10% derate, against about
33 ps of flop clock to Q at FF, on the 1,434 macro input pins (74 on each 256x64, 138 on each 256x128,
142 on the 64x64), gives 3,000 to 4,300 buffers. The reserve is
4,300 ``BUFx2`` cells (313 um2). The floorplan script prints utilization with this C for both outlines.

The base core area is the macro area plus 2C, for 50% starting utilization. Its height is the nearest whole
number of 25-row groups (6.75 um) to the height of a rectangle twice as wide as tall. The width then makes
the area, so utilization stays at 50% and the aspect ratio comes as close to 2 as whole row groups allow.
The channels absorb the change of width. The short outline keeps the width and removes the strip at the
top, the fewest whole rows (0.27 um) that make at least 4% of the base block's height, margins included.

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Figure
     - Base
     - Short
   * - macro area (10 x 16.72 x 42 + 4 x 16.72 x 84 + 8.36 x 28 um2)
     - 12,874 um2
     - 12,874 um2
   * - cell area C (planned, set from the first synthesis)
     - 6,000 um2
     - 6,000 um2
   * - core area (planned)
     - 24,874 um2
     - 23,879 um2
   * - free area (planned)
     - 12,000 um2
     - 11,005 um2
   * - starting utilization
     - 50.0%
     - 54.5%
   * - outline (planned, before rounding to row groups)
     - 223 x 112 um
     - 223 x 107.5 um

The first synthesis replaces the planned C, and the outline follows from it by this method. The short
outline's utilization is close to C / (0.96 (12,874 + 2C) - 12,874), which is 54.5% for the planned C and
stays between 54% and 55% for C from 5,100 to 7,000 um2. The whole rows and the margins add up to 0.5
points.

With ``TargetEntries`` at 24, the floorplan of the present netlist (run ``place-31``) measures C = 7,188.7
um2 (scan flops and the hold-buffer reserve in). The script rounds the height to 17 row groups, so the core
is 237.492 x 114.75 um (27,252 um2) and the die 241.812 x 119.070 um (aspect 2.03). Starting utilization is
50.00% in the base outline and 54.36% in the short one, and the centre channel is 39.74 um wide beside four
outer channels of 8.64 um. These figures replace the planned ones above.

Macro band
----------

The macros take half the core, so they form a band 84.432 um tall along the south edge, and the logic lives
in the strip above them (about 28 um) and in the channels between them. The two macros of a stack stand one
0.432 um grid step apart: abutted, the upper macro's lowest M4 pin, 48 nm above its edge, could be reached only
by a wire that breaks the M4 spacing to the lower macro's obstruction, and those five pins were the router's
last markers in ``route-16``. The side pins keep the places that they took on the band of 84 um. Every macro pin is on one side (west
in R0), so the columns stand in R0 or MY and face each other in pairs across five channels. The four outer
channels are 8.64 um wide. They hold the macro pins, the hold buffers of the macro inputs and the logic
that reads their macros, and the pin nets leave them on M5 over the columns as well as along the channel.
The centre channel, between the history and target-buffer groups, takes the width that is left (39.74 um
at the measured C). It extends the middle of the strip downwards, because a quick global route with five
equal channels ran out of horizontal tracks in the strip's middle (see the congestion record in runs/).

.. list-table::
   :header-rows: 1
   :widths: 30 14 20 36

   * - Column (west to east)
     - Orientation
     - x (um)
     - Note
   * - in-flight queue (64x64)
     - MY
     - 4.3 to 12.7
     - Top of the band, next to the west pins and the capture logic.
   * - channel 1
     -
     - 12.7 to 21.2
     - Redirect read, checkpoint repair, global macro 0 read logic.
   * - global macro 0, 1
     - R0, MY
     - 21.2 to 54.6
     -
   * - channel 2
     -
     - 54.6 to 63.1
     - Counter select of global macros 1 and 2.
   * - global macro 2, 3
     - R0, MY
     - 63.1 to 96.5
     -
   * - channel 3 (centre)
     -
     - 96.5 to 127.9
     - Clock trunk, root gates at its top, global macro 3 and way 0 logic, resteer loop below the strip.
   * - target-buffer way 0, 1
     - R0, MY
     - 127.9 to 161.3
     - Stacks of lo (upper) and hi (lower).
   * - channel 4
     -
     - 161.3 to 169.8
     - Tag compare of ways 1 and 2.
   * - target-buffer way 2, 3
     - R0, MY
     - 169.8 to 203.2
     -
   * - channel 5
     -
     - 203.2 to 211.7
     - Way 3 and bimodal logic.
   * - bimodal stack
     - R0
     - 211.7 to 228.4
     - Macro 0 upper, macro 1 lower.

Each channel holds the logic that reads its macros (tag compare for each way, counter select for each
direction macro, copy registers and write-data drivers), and only compact results go up to the strip. The
address, clock and enable pins of the upper macro of each stack are at the top of the band, and those of
the lower macro 42.432 um down, in the channel. Signals cross the macros on M5 to M7, and M6 is the only
horizontal layer there.

The strip holds the resteer loop near its centre, above channel 3 and the target-buffer ways and under the
north pins. Its west end holds the back-end capture and the training logic, next to the in-flight queue
macro. Its east end holds the hint intake. Global placement aims at a density of 0.60, the platform's
figure, so that the logic spreads evenly over the strip and the channels.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 30 10 10 38

   * - Edge
     - Ports
     - Pins
     - Layer
     - Placement
   * - north
     - ``ic_*``
     - 63
     - M5
     - Middle half of the edge, each at a fixed x.
   * - east
     - ``dec_*``
     - 101
     - M4
     - Below the strip that the short outline removes.
   * - west
     - ``be_*``
     - 172
     - M4
     - Below the strip that the short outline removes.
   * - south
     - ``reg_*``, ``scan_*``, ``clk``, ``rst_n``
     - 104
     - M5
     - South end of channel 3: scan pins by chain around ``scan_en``, ``rst_n`` and ``clk``, then the register port.

Every port is driven by ``BUFx4_ASAP7_75t_L`` and sees 3 fF on the north edge and 5 fF elsewhere. In the
short outline the frozen netlist is placed and routed again. West, east and south pins keep their exact
places, and north pins keep their x and order on the new edge.

Clocking
========

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - Clock
     - ``func``
     - ``shift``
     - Sinks
   * - ``clk``
     - 1.25 ns
     - 10 ns
     - Everything but the register-port front end, and all 15 macros.
   * - ``reg_clk``
     - 5 ns
     - 10 ns
     - Register-port front end.

The two clocks are asynchronous. Uncertainty is 35 ps for setup and 10 ps for hold in both modes, with 5%
OCV on cells and nets. ``clk`` enters at the centre of the south edge, and one buffer at the pin drives a
trunk up channel 3 to the three root gates and the free branch's buffer, which sit together at the core's
mid-height. Every branch then starts at the same time. Every gated branch and every macro clock pin meets
one insertion target, the latest register arrival less half the skew limit (``cts-11``: 426.6 ps mean at
SS). The macro clock pins are sinks of the register tree
and are balanced against FA, because a stock tree that clocked them 50 ps early cost the loop 55 ps. Core
skew is at most 80 ps over all ``clk`` registers and macro clock pins at every corner, counted as the
spread of arrival without the OCV derates that the timing checks add. The loop budget keeps 40 ps of it
between FA and the macro pins.

Root gates
----------

``bpu_clock_control`` places three root gates (``ICGx4_ASAP7_75t_L`` through the wrapper's parameter).
Each enable is the OR of the terms listed and is forced on while the core reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Gate
     - Branch
     - Enable terms
   * - ``clk_predict``
     - FA, F2, target registers, return stack, history, indirect tries, request-buffer data, identifier
       pointers, epoch, checkpoints
     - fetch allowed (request buffer not full, no table grant, not waiting) with a valid block, an F2 block
       or a search, start pending, redirect captured, read at the previous edge, first F2 cycle, checkpoint
       pending, retire queue not empty, hint held and not yet written, flush pulse, sweep start
   * - ``clk_update``
     - head checkpoint, update path, write buffer, hint job
     - redirect captured, retire queue not empty, sweep start or running, flush pulse, job running, grant,
       write buffer not empty, dropped retires pending, hint prefill pending
   * - ``clk_table``
     - the 14 prediction macros and their copy registers
     - the fetch terms of ``clk_predict``, grant, sweep running, lookup job

A root gate is clocked from the trunk, a whole branch's insertion delay ahead of the registers that form
its enable, so every term is a registered flag with at most a few gates behind it. Terms that settle late in
the cycle are covered by a wider registered term instead of being repeated: the fetch-address load by the
allowed-fetch terms, a checkpoint patch by the search term, a free of the queue head, a training start and
a dropped retire by the retire queue's count. Assertions in the RTL check in every bench run that each late
term falls inside its gate's enable. The wider terms cost clock edges only while the pipeline is busy.

The macros and the registers that capture their read data share ``clk_table``, so a copy register never
misses the edge its read data needs. The capture registers of the ``be_*`` inputs (the redirect capture and
the retire queue), the gate enables, the synchronizers, the request-buffer control and the in-flight queue
macro run on the ungated trunk, behind fine gates where synthesis finds an enabled group. The retire queue
is there so that no root gate waits for ``be_retire_valid``, and the macro because its read is enabled by
``be_redirect_valid`` straight from the pin. With fetch stalled, no hints and the pipeline drained, every
root gate is off, which is what the idle figure (standard-cell power at most 15% of full load) relies on.

Synthesis adds fine gates for enabled register groups. A step after synthesis ties the test enable of
every gate, root and fine, to ``scan_en``, and the enable of every fine gate includes the synchronous reset
term of its registers, so every gate is on while its domain's reset is asserted. The flow takes the ICG and
SDFH cells off the kit's default don't-use list.

Resets
======

Each reset may be asserted asynchronously at its pin and is sampled by ``bpu_reset_sync``, two
``DFFASRHQNx1_ASAP7_75t_L`` flops clocked by its own clock, with their set and reset pins tied off. The
synchronized reset (``core_reset`` on ``clk``, ``reg_reset`` on ``reg_clk``, active high) rises after the
second edge that samples the pin low and falls after the second that samples it high. Assertion is
synchronized as well as release because every flop sees the reset synchronously (ASAP7 scan flops have no
asynchronous reset), and a reset that rose between edges could reach their data and enable inputs and the
clock-gate enables inside their setup windows. A third synchronizer samples ``reg_rst_n`` on ``clk`` for the
reset-address registers, which live on ``clk`` but return to their defaults only with the register-port
reset. ``ic_req_valid`` and ``dec_hint_ready`` are gated with ``core_reset``, so they fall just after the
second edge. ``scan_en`` holds every synchronizer output inactive during shift. A reset must be held for at
least four cycles of its clock. The effect of each reset alone is specified in the Interface specification.

The core side of the register handshake (acknowledge level and read data) has no core reset, so an access
that the core has taken still completes. It returns to idle whenever the synchronized request level is
low.

Scan
====

The design has full scan with mux-D scan flops (``SDFH``), eight chains on ``scan_in[7:0]`` and
``scan_out[7:0]``, and ``scan_en``. OpenROAD's scan replacement finds no scan twin in the ASAP7 Liberty,
so the flow swaps every flop for an ``SDFH`` cell and stitches the chains with its own database script.

* Chains 0 to 6 hold the ``clk`` flops and chain 7 the ``reg_clk`` flops, so no chain crosses a domain.
* The six reset-synchronizer flops are the only flops outside the chains.
* The ``clk`` flops are split by x position into seven slices of equal count, west to east, one per chain,
  so chain lengths 0 to 6 differ by at most one. Each chain is ordered by location within its slice.
* Scan pins are on the south edge, each chain's pins under its slice, and chain 7's pins at the register
  port.
* ``SDFH`` has only an inverted output, so the chains invert. A chain of odd length delivers the shifted
  pattern inverted.
* In ``shift`` the SDC holds ``scan_en`` at 1, and in ``func`` at 0. Both clocks run at 10 ns in
  ``shift``.

The RTL has the scan ports with ``scan_out`` tied low. The scan shift simulation shifts a pattern through
every chain of the netlist and checks each chain's length against its flop count.

Power grid
==========

Rails run on M1 and M2. Straps run on M5 and M6 over the standard-cell area at a 5.4 um pitch and on M7
over the core at 10.8 um. M8 and M9 carry no signals, so they form a mesh of 2.0 um straps at an 8 um
pitch, VDD and VSS 4 um apart, and every M9 strap is a block pin. The mesh is placed so that VDD straps
lie at 15.36 um plus multiples of 40 um in x and y, under the VDD bumps, and VSS straps 20 um from them,
under the VSS bumps. Signals route on M2 to M7, and none uses M8 or M9.

Over the SRAMs, M5 straps at 2.7 um reach their M4 power pins, M6 straps run at 21.6 um only, because
M6 is the only horizontal signal layer there, and M7 straps run at 5.4 um, so that each M6 strap meets
several M7 straps. The register file (``fakeregfile_64x64``) draws 5.5 mW on 8.4 by 28 um, more per
area than any SRAM, so its own macro grid has M6 straps at 7.2 um. Nothing is added on M2 to M4.

The IR analysis feeds each rail at the chip's bumps, a VDD pad every 40 um each way (x 15.36 um, y 20 um
and multiples of 40 um) and a VSS pad on the same grid offset by 20 um in x and y, each 16 um wide. Each
pad gives three feed points 6 um apart on the M9 strap under it. VSS pads centred outside the die give no
point, and those centred on its south edge give only their inner one. The VSS points moved from x 12.16 um to
35.36 um plus multiples of 40 um when the VSS straps were brought under the VSS bumps. The earlier
points sat on straps 3.2 um west of the VDD straps, where no VSS bump lies. The analysis counts 2 mW
per 256x64 macro, 3 mW per 256x128 and 1 mW for the 64x64 (33 mW for the 15 macros), and the
standard-cell power of the ``test=workload`` activity. It runs from the bumps through this block's own
M8 and M9, so the whole path from the chip's pads to the cells is in this level and the full limit is
this level's. The static drop must stay within 3% per rail, 18.9 mV at 0.63 V.

The grid script sizes strap pitches and widths against the planned split below; the measured drop of
the routed block is in the run records and the README, each figure with the run that made it.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part of the path (planned split)
     - mV
   * - pads through M9 and M8 to M7
     - 4.0
   * - M7 to the M5 and M6 straps
     - 5.0
   * - straps through the vias to the M1 and M2 rails
     - 3.0
   * - rails to the cell pins
     - 6.9
   * - total per rail
     - 18.9

Checks
======

The sign-off command checks timing, port budgets, skew at port registers, the power grid, IR drop,
routing and the testbench. The project's own scripts check what it does not measure.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Figure or rule
     - Check
   * - starting utilization, both outlines
     - floorplan script
   * - keep-outs, pin sides, macro orientation, routing layers
     - floorplan rules script, in CI on the placed design
   * - SLVT share at most 35%
     - SLVT-share script
   * - core skew at most 80 ps at every corner
     - skew script
   * - idle standard-cell power at most 15% of full load
     - power script on the ``test=idle`` and ``test=workload`` activity
   * - pin positions equal across the two outlines
     - pin comparison script
   * - eight chains, lengths equal to flop counts
     - scan shift simulation of the netlist
   * - no control output unknown after reset
     - four-state reset simulation (Icarus)
