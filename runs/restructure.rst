===================================================
RTL restructure runs restructure-1 to restructure-5
===================================================

Run ``place-6`` missed the placed target by 353 ps. Its worst endpoint groups, each with many endpoints
between -250 and -353 ps, were the return-stack push from the fetch-address register, the stack pointer to
the macro address pins and to the fetch address, the update path's read-modify-write of the global counters
and its write-buffer data, and the in-flight queue head.

.. code-block:: text

   fetch_address[41]_reg -> u_return_stack.addresses[933]_reg    -353.3
   u_update.job_step     -> u_update.global_counter               -309.0
   stack_pointer_now     -> u_direction.u_bimodal_high.u_macro    -304.2
   u_update.job_kind     -> u_update.buffer_data                  -281.7
   u_inflight_queue.queue_head -> count_event                     -273.3

Fixes
=====

- The return stack keeps its top entry and the one below it in registers. A push or pop is staged for
  one cycle and written into the entries at the next edge, while the stack's outputs already show it.
  The late final choice then loads only two flags and the return address, and fetch never selects the top
  by the pointer. One 32:1 read serves a restore, the refresh one cycle after it, and the next entry after
  a pop.
- A separate copy of the fetch address feeds the target-register compare. The target registers form the
  macro row index for each slot beside the resolver, so the next-address logic only selects among six.
- The F2 compare tests the stack top, a return entry's zero target or the target that a hint has just
  written, instead of building the 24-way target. Two assertions compare the short forms with the full
  ones in every simulation.
- The update path registers the job's set, tag and global index when a job starts or a walk steps, and
  forms the dropped-write backlog for both values of the late drop flag.
- The queue's next count, head and in-use count are formed for both outcomes of a retire arrival, with
  the pin-derived signal as the last select.

Every run below used the floorplan of ``place-6`` and ``make place`` at four threads, and the bench passed
on each RTL before it was placed.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Cells
     - SLVT
     - WNS before repair (ps)
   * - ``place-6``
     - -353.3
     - -423,086
     - 50,562
     - 9.51%
     - -481.4
   * - ``restructure-1``
     - +2.4
     - 0
     - 48,874
     - 5.05%
     - -163.7
   * - ``restructure-2``
     - +3.1
     - 0
     - 47,074
     - 5.21%
     - -79.4
   * - ``restructure-3``
     - +3.0
     - 0
     - 47,282
     - 5.88%
     - -90.0
   * - ``restructure-4``
     - +1.7
     - 0
     - 48,680
     - 5.05%
     - -167.1
   * - ``restructure-5``
     - +3.0
     - 0
     - 47,282
     - 5.88%
     - -90.0

``restructure-2`` missed a hint that rewrites the followed entry at the issue edge, which
``restructure-3`` handles. ``restructure-4`` reordered one select and started repair 77 ps worse, so it was
reverted. ``restructure-5`` repeats ``restructure-3`` and gave identical reports, so the flow is repeatable
for a given RTL at a fixed thread count. The worst groups of ``restructure-3`` after repair:

.. code-block:: text

   be_retire_id  -> count_event                 +3.0
   tr_enable_reg -> match_address  (33)         +4.8
   tr_enable_reg -> fetch_address  (33)         +5.2
   be_retire_id  -> drop_backlog   (3)          +6.6
   tr_enable_reg -> global macros  (10)         +8.6

The margin is thin. Repair stops once the slack reaches zero, and the slack before repair moved by about
45 ps between small RTL changes, with the resteer loop still the worst group at that point. The
``tr_enable`` register sits with the register block and has about 170 ps of wire to the target-register
compare, which was left as it is. The F2 compare rests on three facts that only simulation checks: entries
are unique per block and slot, a return entry stores a zero target, and the fetch address holds the loop
address at the issue edge. No formal equivalence was run on the restructured logic.
