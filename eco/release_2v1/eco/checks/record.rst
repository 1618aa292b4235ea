Changed copies of the release 2.1 RTL
=====================================

Each patch in this folder changes one thing in the RTL of release 2.1, that is the trees with
``eco/rtl.patch`` applied, and its first line says what. It applies with ``patch -p1`` in such a copy.
Each copy was run through the sign-off's bench check with a configuration of its own that points at the
copy, and the ``reg_file`` and port copies also through the register-file unit bench
(``RTL_DIR=COPY/rtl tests/unit/periphery/run.sh tb_reg_port``). The runs are in the scratch build folder
of the testbench notes. The table gives, for each check, one line that it printed on the copy.
The unit bench stops at its first failed check.

.. list-table::
   :header-rows: 1

   * - Check
     - Changed copy
     - Failure line printed
     - Run
   * - STATUS after a clear at d + 1 (clear_unlock)
     - ``clear_wins``
     - ``CHECK FAIL case clear_unlock command 86: register 0x008 expected 00004000, got 00000000 (mask 00007f0c)``
     - ``build/s2/so_mut/clear_wins`` (+test=unlock)
   * - STATUS[14] after STATUS_CLR[14] at d + 1, loop closed (collide_unlock)
     - ``clear_wins``
     - ``CHECK FAIL case collide_unlock command 83: register 0x008 expected 00004400, got 00000400 (mask 00007f0c)``
     - ``build/s2/so_mut/clear_wins`` (+test=unlock)
   * - STATUS after reg_rst_n at d + 2 with a STATUS_CLR[14] in flight (reset_unlock)
     - ``clear_wins``
     - ``CHECK FAIL case reset_unlock command 105: STATUS after reg_rst_n at d + 2: expected 00004000, got 00000000 (mask 00007f0c)``
     - ``build/s2/so_mut/clear_wins`` (+test=resets)
   * - a loss in the cycle of a clear (unit)
     - ``clear_wins``
     - ``read 008 returned 00000000, expected 00004000``
     - ``build/s2/unit_mut/clear_wins`` (unit bench)
   * - STATUS at d + 1 (clear_unlock)
     - ``read_early``
     - ``CHECK FAIL case clear_unlock command 44: register 0x008 at d + 1 expected 00000000, got 00004000 (mask 00007f0c)``
     - ``build/s2/so_mut/read_early`` (+test=unlock)
   * - STATUS[14] at d + 1, loop closed (collide_unlock)
     - ``read_early``
     - ``CHECK FAIL case collide_unlock command 75: register 0x008 at d + 1 expected 00000400, got 00004400 (mask 00007f0c)``
     - ``build/s2/so_mut/read_early`` (+test=unlock)
   * - STATUS at d + 2 and after a clear at d + 2 (clear_unlock)
     - ``set_late``
     - ``CHECK FAIL case clear_unlock command 90: register 0x008 expected 00000000, got 00004000 (mask 00007f0c)``
     - ``build/s2/so_mut/set_late`` (+test=unlock)
   * - STATUS[14] at d + 2, loop closed (collide_unlock)
     - ``set_late``
     - ``CHECK FAIL case collide_unlock command 78: register 0x008 at d + 2 expected 00004400, got 00000400 (mask 00007f0c)``
     - ``build/s2/so_mut/set_late`` (+test=unlock)
   * - STATUS after STATUS_CLR 0xFFFF_BFFF (clear_unlock)
     - ``clear_any``
     - ``CHECK FAIL case clear_unlock command 102: register 0x008 expected 00004004, got 00000004 (mask 00007ffc)``
     - ``build/s2/so_mut/clear_any`` (+test=unlock)
   * - STATUS_CLR without bit 14 leaves it (unit)
     - ``clear_any``
     - ``read 008 returned 00000000, expected 00004000``
     - ``build/s2/unit_mut/clear_any`` (unit bench)
   * - STATUS after a write of STATUS (clear_unlock)
     - ``clear_status_write``
     - ``CHECK FAIL case clear_unlock command 104: register 0x008 expected 00004004, got 00000004 (mask 00007ffc)``
     - ``build/s2/so_mut/clear_status_write`` (+test=unlock)
   * - a write of STATUS leaves the bit (unit)
     - ``clear_status_write``
     - ``read 008 returned 00000000, expected 00004000``
     - ``build/s2/unit_mut/clear_status_write`` (unit bench)
   * - STATUS after LOCK_LOSSES writes (clear_unlock)
     - ``clear_by_losses``
     - ``CHECK FAIL case clear_unlock command 70: register 0x008 expected 00004000, got 00000000 (mask 00007f0c)``
     - ``build/s2/so_mut/clear_by_losses`` (+test=unlock)
   * - a LOCK_LOSSES write leaves the bit (unit)
     - ``clear_by_losses``
     - ``read 008 returned 00000000, expected 00004000``
     - ``build/s2/unit_mut/clear_by_losses`` (unit bench)
   * - LOCK_LOSSES after STATUS_CLR[14] (clear_unlock)
     - ``clear_count``
     - ``CHECK FAIL case clear_unlock command 41: register 0x00d expected 00000007, got 00000001 (mask ffffffff)``
     - ``build/s2/so_mut/clear_count`` (+test=unlock)
   * - LOCK_LOSSES kept by STATUS_CLR[14] (unit)
     - ``clear_count``
     - ``read 00d returned 00000001, expected 0000ffff``
     - ``build/s2/unit_mut/clear_count`` (unit bench)
   * - STATUS[14] in the hooks and after relock
     - ``cleared_at_lock``
     - ``CHECK FAIL STATUS[14] before fb_rst_n: register 0x008 expected 00004000, got 00000000 (mask 00004000)``
     - ``build/s2/so_mut/cleared_at_lock`` (+test=resets)
   * - bit 14 held while locked (unit)
     - ``cleared_at_lock``
     - ``read 008 returned 00000004, expected 00004004``
     - ``build/s2/unit_mut/cleared_at_lock`` (unit bench)
   * - RES words, bit 14 on STATUS alone
     - ``any_read``
     - ``CHECK FAIL case period_group command 109: register 0x125 expected 000006c4, got 000046c4 (mask ffffffff)``
     - ``build/s2/so_mut/any_read`` (+test=period_group)
   * - bit 14 on STATUS alone, the map read with it set (unit)
     - ``any_read``
     - ``read 00d returned 00004003, expected 00000003``
     - ``build/s2/unit_mut/any_read`` (unit bench)
   * - STATUS after RX_EN clear (restart_lock)
     - ``set_rx_en``
     - ``CHECK FAIL case restart_lock command 34: register 0x008 expected 00000100, got 00004100 (mask 00007f8c)``
     - ``build/s2/so_mut/set_rx_en`` (+test=modes)
   * - STATUS after the restart (restart_lock)
     - ``set_restart_locked``
     - ``CHECK FAIL case restart_lock command 30: register 0x008 expected 00000000, got 00004000 (mask 00007f0c)``
     - ``build/s2/so_mut/set_restart_locked`` (+test=modes)
   * - STATUS after the restart and RX_EN clear (restart_lock)
     - ``set_lock_fall``
     - ``CHECK FAIL case restart_lock command 30: register 0x008 expected 00000000, got 00004000 (mask 00007f0c)``
     - ``build/s2/so_mut/set_lock_fall`` (+test=modes)
   * - the first STATUS read of a case with RX_EN
     - ``set_restart``
     - ``CHECK FAIL case workload command 97: register 0x008 expected 00000006, got 00004006 (mask 00007f0f)``
     - ``build/s2/so_mut/set_restart`` (+test=workload)
   * - STATUS after the first locked switch (switch_locked)
     - ``set_switch``
     - ``CHECK FAIL case switch_locked command 68: register 0x008 expected 0000100c, got 0000500c (mask 00007f0c)``
     - ``build/s2/so_mut/set_switch`` (+test=switch_locked)
   * - every STATUS read of a case
     - ``set_after_reset``
     - ``CHECK FAIL case workload command 97: register 0x008 expected 00000006, got 00004006 (mask 00007f0f)``
     - ``build/s2/so_mut/set_after_reset`` (+test=workload)
   * - STATUS[14] after rst_n in traffic (hooks)
     - ``keep_rst``
     - ``CHECK FAIL STATUS[14] after rst_n: register 0x008 expected 00000000, got 00004000 (mask 00004000)``
     - ``build/s2/so_mut/keep_rst`` (+test=resets)
   * - STATUS after rst_n at d - 1 to d + 3 (reset_unlock)
     - ``keep_rst``
     - ``CHECK FAIL case reset_unlock command 45: STATUS after rst_n at d - 1: expected 0 in bits 14, 3 and 2, got 00004000``
     - ``build/s2/so_mut/keep_rst`` (+test=resets)
   * - STATUS[14] in the first cycle after reg_rst_n (hooks)
     - ``reg_rst_clears``
     - ``CHECK FAIL STATUS[14] in the first cycle after reg_rst_n: expected 1, got 0``
     - ``build/s2/so_mut/reg_rst_clears`` (+test=resets)
   * - STATUS after reg_rst_n at d - 1 (reset_unlock)
     - ``reg_rst_clears``
     - ``CHECK FAIL case reset_unlock command 84: STATUS after reg_rst_n at d - 1: expected 00004000, got 00000000 (mask 00007f0c)``
     - ``build/s2/so_mut/reg_rst_clears`` (+test=resets)
   * - STATUS after reg_rst_n at d + 2 (reset_unlock)
     - ``reg_rst_clears``
     - ``CHECK FAIL case reset_unlock command 93: STATUS after reg_rst_n at d + 2: expected 00004000, got 00000000 (mask 00007f0c)``
     - ``build/s2/so_mut/reg_rst_clears`` (+test=resets)
   * - STATUS[14] in the first cycle after fb_rst_n (hooks)
     - ``fb_rst_clears``
     - ``CHECK FAIL STATUS[14] in the first cycle after fb_rst_n: expected 1, got 0``
     - ``build/s2/so_mut/fb_rst_clears`` (+test=resets)
   * - STATUS after fb_rst_n at d - 1 (reset_unlock)
     - ``fb_rst_clears``
     - ``CHECK FAIL case reset_unlock command 72: STATUS after fb_rst_n at d - 1: expected 00004000, got 00000000 (mask 00007f0c)``
     - ``build/s2/so_mut/fb_rst_clears`` (+test=resets)
   * - STATUS after fb_rst_n at d + 2 (reset_unlock)
     - ``fb_rst_clears``
     - ``CHECK FAIL case reset_unlock command 81: STATUS after fb_rst_n at d + 2: expected 00004000, got 00000000 (mask 00007f0c)``
     - ``build/s2/so_mut/fb_rst_clears`` (+test=resets)
   * - STATUS read in flight over fb_rst_n (reset_unlock)
     - ``port_fb_reset``
     - ``CHECK FAIL case reset_unlock command 96: register 0x008 at d + 0 expected 00004004, got 00004000 (mask 00007f0c)``
     - ``build/s2/so_mut/port_fb_reset`` (+test=resets)
   * - STATUS and LOCK_LOSSES after rst_n at d + 1 (reset_unlock)
     - ``pulse_kept``
     - ``CHECK FAIL case reset_unlock command 51: STATUS after rst_n at d + 1: expected 0 in bits 14, 3 and 2, got 00004000``
     - ``build/s2/so_mut/pulse_kept`` (+test=resets)
   * - REVISION 0x0000_2001
     - ``metal_zero``
     - ``CHECK FAIL reset value: register 0x00e expected 00002001, got 00002000 (mask ffffffff)``
     - ``build/s2/so_mut/metal_zero`` (+test=registers)
   * - STATUS after STATUS_CLR 0x40F0 with bit 5 set (clear_unlock)
     - ``clear14_blocked``
     - ``CHECK FAIL case clear_unlock command 109: register 0x008 expected 00000004, got 00004004 (mask 00007ffc)``
     - ``build/s2/so_mut/clear14_blocked`` (+test=unlock)
   * - STATUS_CLR 0x40F0 with 7:4 set (unit)
     - ``clear14_blocked``
     - ``read 008 returned 00004000, expected 00000000``
     - ``build/s2/unit_mut/clear14_blocked`` (unit bench)
   * - STATUS after STATUS_CLR 0xFFFF_BFFF with bit 5 set (clear_unlock)
     - ``sticky_kept_by_lost``
     - ``CHECK FAIL case clear_unlock command 102: register 0x008 expected 00004004, got 00004024 (mask 00007ffc)``
     - ``build/s2/so_mut/sticky_kept_by_lost`` (+test=unlock)
   * - STATUS_CLR 0x40F0 with 7:4 set (unit)
     - ``sticky_kept_by_lost``
     - ``read 008 returned 000000f0, expected 00000000``
     - ``build/s2/unit_mut/sticky_kept_by_lost`` (unit bench)
   * - a loss with LOCK_LOSSES at 0xFFFF (unit)
     - ``sat_no_set``
     - ``read 008 returned 00000000, expected 00004000``
     - ``build/s2/unit_mut/sat_no_set`` (unit bench)
   * - SEARCH cut by rst_n, search after the release
     - ``request_late``
     - ``CHECK FAIL SEARCH cut by rst_n 20 edges after its access edge: acknowledged during rst_n, search running``
     - ``build/s2/so_mut/request_late`` (+test=resets)
   * - LOCK_LOSSES after rst_n cutting a STATUS_CLR[14] (reset_unlock)
     - ``count_keep_rst``
     - ``CHECK FAIL case reset_unlock command 61: LOCK_LOSSES after rst_n at d + 3: expected 00000000, got 00000038``
     - ``build/s2/so_mut/count_keep_rst`` (+test=resets)

Two copies pass the top-level bench, and both are listed in the testbench notes: the one that sets no
bit once ``LOCK_LOSSES`` has stopped at 0xFFFF, which only the unit bench catches, and one not kept here,
whose clk side keeps its acknowledge over ``rst_n``, which changes nothing at the ports.
