P8: RTL with the shortened paths
================================

P8 is the flow of P5 on commit 330bf0d (netlist sha256 9f66c708cafa), which shortens the register
read crossing, ``dec_ready``, the loop and the result gather. It was made as P4 was, with a
snapshot of that commit's RTL, and it is the last placed run: ``doc/layout.png`` shows it.

Synthesis gives 110,005 cells. The floorplan check passes: core 3151.20 x 1969.38 um, die
3171.36 x 1992.06 um (6.318 mm2).

Timing
------

.. list-table::
   :header-rows: 1

   * - Group
     - Before repair, WNS (ns)
     - After repair, WNS (ns)
     - Worst path after repair
   * - clk
     - -2.76
     - 0.40
     - ``u_bin.trk_bins[36]`` to ``u_slot.carry_error[8]``
   * - reg_clk
     - 42.19
     - 41.40
     - ``u_regport.u_host.u_ack_sync.sync_out`` to ``u_regport.u_host.reg_rdata[5]``
   * - sram_read
     - 0.13
     - 0.35
     - ``u_ebuf.u_mem_lo.u_macro`` to ``u_ebuf.capture_entry[10]``
   * - inputs
     - 0.59
     - 0.79
     - ``scan_in[11]`` to a scan flop in ``u_lane[11]``
   * - outputs
     - 0.43
     - 0.66
     - a scan flop in ``u_lane[11]`` to ``scan_out[12]``
   * - asynchronous
     - 1.91
     - 1.66
     - ``u_rst_sync.stage2`` to ``u_lane[4]`` RESET_B (recovery)
   * - crossings (path delay)
     - 3.88
     - 4.39
     - ``u_regport.u_host.request`` to ``u_regport.u_core.u_request_sync.stage1``

TNS is 0 in every group after repair. Before repair, 540 ends failed with -295.9 ns in all. The
read crossing, at -7.16 ns in P5 before repair, now meets by 3.88 ns without it. The worst ends
before repair are now the register file's writes::

    u_metric.queue_coef[6]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)    6.03    8.80   -2.76 (VIOLATED)
    u_regs.loop_q[6]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_2)         6.09    8.72   -2.63 (VIOLATED)
    u_regs.read_table_q[0]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)   6.10    8.72   -2.62 (VIOLATED)

These are long paths of the RTL that the repair rebuilt; they belong in the RTL.

Hold at the fast corner on ideal clocks, not repaired: ``clk`` -0.25 ns, TNS -112.0 ns over 655
ends, at the two-port SRAMs' write data. Every other group meets hold.

Size and congestion
-------------------

127,821 cells and 2.66 mm2 after placement. ``u_regs`` grew to 5,434 cells and ``u_regport``
fell to 549. The trial global route leaves 62,012 tracks of overflow (P5: 54,705), 56,888 of them
on Metal2 and Metal4, with 12.2% of the die above capacity. The listed edges spread as in P5:
centre channel 18,895, over lane SRAM rows 0 and 1 15,818, edge channels 5,982, elsewhere 4,394.
The cause is the one found in P5, and it is still open.
