.. Written by scripts/worst_paths.py from build/signoff/bpu-base/timing

=====================
Worst paths of eco-18
=====================

Worst slack, total negative slack and failing endpoints of each mode, corner and side, from the
sign-off run's own timing tables. The worst path of each is in the text file of that name.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Worst (ps)
     - TNS (ps)
     - Failing / endpoints
     - Startpoint
     - Endpoint
   * - func
     - FF
     - setup
     - 99.5
     - 0.0
     - 0 / 15,951
     - ``be_retire_id[0]``
     - ``u_update.drop_backlog[0]_reg/D``
   * - func
     - FF
     - hold
     - -51.9
     - -1389.4
     - 73 / 15,862
     - ``f2_history[7]_reg/QN``
     - ``history[6]_reg/SI``
   * - func
     - SS
     - setup
     - -124.9
     - -8274.2
     - 250 / 15,951
     - ``be_retire_id[0]``
     - ``u_update.drop_backlog[0]_reg/D``
   * - func
     - SS
     - hold
     - -13.1
     - -34.6
     - 3 / 15,862
     - ``redirect_address[13]_reg/QN``
     - ``u_inflight_queue.checkpoint_data[31]_reg/SI``
   * - func
     - TT
     - setup
     - 23.8
     - 0.0
     - 0 / 15,951
     - ``be_retire_id[0]``
     - ``u_update.drop_backlog[0]_reg/D``
   * - func
     - TT
     - hold
     - -30.8
     - -416.6
     - 37 / 15,862
     - ``f2_history[8]_reg/QN``
     - ``history[5]_reg/SI``
   * - shift
     - FF
     - setup
     - 1173.1
     - 0.0
     - 0 / 15,917
     - ``u_regs.hold_data[1]_reg/QN``
     - ``u_regs.access_data[1]_reg/D``
   * - shift
     - FF
     - hold
     - -51.9
     - -1389.4
     - 73 / 15,828
     - ``f2_history[7]_reg/QN``
     - ``history[6]_reg/SI``
   * - shift
     - SS
     - setup
     - 1091.6
     - 0.0
     - 0 / 15,917
     - ``u_regs.hold_data[1]_reg/QN``
     - ``u_regs.access_data[1]_reg/D``
   * - shift
     - SS
     - hold
     - -13.1
     - -34.6
     - 3 / 15,828
     - ``redirect_address[13]_reg/QN``
     - ``u_inflight_queue.checkpoint_data[31]_reg/SI``
   * - shift
     - TT
     - setup
     - 1144.2
     - 0.0
     - 0 / 15,917
     - ``u_regs.hold_data[1]_reg/QN``
     - ``u_regs.access_data[1]_reg/D``
   * - shift
     - TT
     - hold
     - -30.8
     - -416.6
     - 37 / 15,828
     - ``f2_history[8]_reg/QN``
     - ``history[5]_reg/SI``
