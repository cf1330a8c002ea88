Top placement, channelizer multipliers and slew (T3 to T5, P3)
==============================================================

After T2 the worst paths were whole multiplies in one stage: 11 x 12 in the filter taps and
14 x 12 in the FFT's twiddle multiplier. We split each into two half-width partial products
(the coefficient's or twiddle's high six bits, signed, and low six bits, unsigned) in one stage
and their sum in the next. Values are unchanged, and the channelizer unit test stayed bit-exact
with the model, one cycle later per split.

T3 carried only the filter split and read +0.177 ns. T4 carried both splits and read -1.146 ns,
on a path that should have been short:

.. code-block:: text

   2  0.193  2.474  1.847  4.038 ^ u_channelizer/u_pfb/_21466_/X (sg13g2_xor2_1)
   ...
   u_channelizer/u_pfb/partial_low_i[15]$_DFF_PN0_/D   7.905   9.052   -1.146 (VIOLATED)

An ``xor2_1`` drove 193 fF with a 2.47 ns slew. The kit's default maximum transition is
2.5 ns, so ``repair_design`` saw nothing to fix, and the placer had spread the multiplier's
cells over the west strip, which is only 28% full. The failure moved between runs with the
placement, which told us the cause was electrical rather than logic depth.

Two fixes went into T5. The SDC of both levels now holds every net to 1 ns of transition, so
repair buffers long wires, and the placement stage runs ``repair_timing -setup`` at the slow
corner after ``repair_design``. T5 met setup with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS
     - TNS
   * - T2
     - 
     - -0.431 ns
     - -1.625 ns
   * - T3
     - filter taps split
     - +0.177 ns
     - 0
   * - T4
     - FFT twiddle multiply split too
     - -1.146 ns
     - -6.621 ns
   * - T5
     - 1 ns transition limit, setup repair at placement
     - +0.059 ns
     - 0
   * - P3 (partition)
     - same two flow changes
     - +0.525 ns
     - 0

Not checked yet: hold (-0.21 ns at the top and -0.51 ns in the partition before any repair),
the clock trees, and routing. The partition's abstract used by the top comes from its placed
database, so the top's figures are estimates until the partition is routed.
