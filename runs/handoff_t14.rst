Hand-off reports of T14 with R6 (excerpt)
==========================================

``make handoff`` on the build of T14 with R6 (sources of commit 6d8bf18) ended ``HANDOFF DONE``
with 94 files. This page quotes the figures of the package's reports: the signoff verdicts, the
worst setup and hold slack of each mode at slow and fast from each level's ``func`` signoff run
(``timing/*.rpt`` in the package), the IR sum and the simulations on the final netlists. The
package itself is not committed.

Verdicts: ``rxb_demod-func`` and ``rxb_demod-shift`` SIGNOFF PASS; ``rxb_top-func`` and
``rxb_top-shift`` SIGNOFF PASS.

.. list-table:: ``rxb_demod``, worst slack in ns
   :header-rows: 1

   * - Mode
     - Setup at slow
     - Hold at fast
   * - func
     - +0.405, ``scan_in[1] to u_in/in_q[11]$_DFF_PN0_/SCD``
     - +0.024, ``u_timing/g_context[2].step_bank[6]$_DFF_PN0_/Q to u_timing/offset[9]$_DFF_PN0_/SCD``
   * - shift
     - +8.278, ``scan_in[1] to u_in/in_q[11]$_DFF_PN0_/SCD``
     - +0.024, ``u_timing/g_context[2].step_bank[6]$_DFF_PN0_/Q to u_timing/offset[9]$_DFF_PN0_/SCD``
   * - capture
     - +0.184, ``rst_n to u_in/g_context[0].u_history_gate/u_icg/GATE``
     - +0.024, ``u_timing/g_context[2].step_bank[6]$_DFF_PN0_/Q to u_timing/offset[9]$_DFF_PN0_/SCD``
   * - bist
     - +0.405, ``scan_in[1] to u_in/in_q[11]$_DFF_PN0_/SCD``
     - +0.024, ``u_timing/g_context[2].step_bank[6]$_DFF_PN0_/Q to u_timing/offset[9]$_DFF_PN0_/SCD``

.. list-table:: ``rxb_top``, worst slack in ns
   :header-rows: 1

   * - Mode
     - Setup at slow
     - Hold at fast
   * - func
     - +0.108, ``u_channelizer/u_fft/u_stage2/out_im[4]$_DFF_PN0_/Q to u_channelizer/u_fft/u_multiply/partial_low_ir[18]$_DFF_PN0_/D``
     - +0.061, ``u_axis_out/g_fifo[4].data[24]$_DFF_P_/Q to u_axis_out/fifo_count[0]$_DFF_PN0_/SCD``
   * - shift
     - +0.873, ``u_demod3/frm_valid to u_arbiter/g_skid[3].u_skid/g_entry[0].u_gate/u_icg/GATE``
     - +0.024, ``u_channelizer/u_fft/u_multiply/product_ir[23]$_DFF_PN0_/Q to u_adc_fifo/g_entry[1].data[5]$_DFF_P_/SCD``
   * - capture
     - +0.108, ``u_channelizer/u_fft/u_stage2/out_im[4]$_DFF_PN0_/Q to u_channelizer/u_fft/u_multiply/partial_low_ir[18]$_DFF_PN0_/D``
     - +0.061, ``u_axis_out/g_fifo[4].data[24]$_DFF_P_/Q to u_axis_out/fifo_count[0]$_DFF_PN0_/SCD``
   * - bist
     - +0.108, ``u_channelizer/u_fft/u_stage2/out_im[4]$_DFF_PN0_/Q to u_channelizer/u_fft/u_multiply/partial_low_ir[18]$_DFF_PN0_/D``
     - +0.061, ``u_axis_out/g_fifo[4].data[24]$_DFF_P_/Q to u_axis_out/fifo_count[0]$_DFF_PN0_/SCD``

Static IR drop of both levels (``ir_sum.txt``)::

    rail  variant   rxb_demod    rxb_top      sum    x1.25  limit
    VDD   func        0.2508%    0.6583%  0.9092%  1.1364%   2.0%  pass
    VSS   func        0.2679%    0.6587%  0.9266%  1.1582%   2.0%  pass
    VDD   shift       0.0948%    0.5746%  0.6693%  0.8367%   2.0%  pass
    VSS   shift       0.1037%    0.5705%  0.6742%  0.8427%   2.0%  pass
    IR SUM PASS

Simulations on the final netlists: the scan shift flush compares 5,101 bits through the
partition and 24,746 through the assembled top with none wrong (``SHIFT PASS``); the memory BIST
ends ``BIST PASS`` on the clean netlists and ``BIST FAULT DETECTED`` for a stuck bit in each of
the nine SRAMs (``BIST CHECK PASS``).
