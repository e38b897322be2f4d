.. Written by scripts/worst_paths.py from build/signoff/bpu-base/timing

======================
Worst paths of eco2-18
======================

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
     - 152.4
     - 0.0
     - 0 / 15,951
     - ``be_retire_id[0]``
     - ``u_update.drop_backlog[0]_reg/D``
   * - func
     - FF
     - hold
     - -71.3
     - -396.3
     - 16 / 15,862
     - ``f2_history[6]_reg/QN``
     - ``u_next_address.f2_stack_top[13]_reg/SI``
   * - func
     - SS
     - setup
     - -158.2
     - -11125.8
     - 290 / 15,951
     - ``tr_enable_reg/QN``
     - ``u_direction.u_bimodal_low.u_macro/addr_in[7]``
   * - func
     - SS
     - hold
     - -65.0
     - -84.1
     - 2 / 15,862
     - ``f2_history[6]_reg/QN``
     - ``u_next_address.f2_stack_top[13]_reg/SI``
   * - func
     - TT
     - setup
     - 78.0
     - 0.0
     - 0 / 15,951
     - ``be_retire_id[0]``
     - ``u_update.drop_backlog[0]_reg/D``
   * - func
     - TT
     - hold
     - -70.3
     - -197.5
     - 7 / 15,862
     - ``f2_history[6]_reg/QN``
     - ``u_next_address.f2_stack_top[13]_reg/SI``
   * - shift
     - FF
     - setup
     - 1173.1
     - 0.0
     - 0 / 15,917
     - ``u_regs.request_level_reg/QN``
     - ``u_regs.u_request_sync.first_stage_reg/D``
   * - shift
     - FF
     - hold
     - -71.3
     - -396.3
     - 16 / 15,828
     - ``f2_history[6]_reg/QN``
     - ``u_next_address.f2_stack_top[13]_reg/SI``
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
     - -65.0
     - -84.1
     - 2 / 15,828
     - ``f2_history[6]_reg/QN``
     - ``u_next_address.f2_stack_top[13]_reg/SI``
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
     - -70.3
     - -197.5
     - 7 / 15,828
     - ``f2_history[6]_reg/QN``
     - ``u_next_address.f2_stack_top[13]_reg/SI``
