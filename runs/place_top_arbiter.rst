Top placement, arbiter path (T1, T2)
====================================

The first placement of ``rxb_top`` (T1) missed by 1.95 ns, all of it in the frame arbiter:

.. code-block:: text

   u_arbiter/lqi[7]$_DFFE_PN0P_/D            7.923    9.876   -1.953 (VIOLATED)
   u_arbiter/timestamp[15]$_DFFE_PN0P_/D     7.926    9.875   -1.949 (VIOLATED)
   u_frame_buf/port_data[15]$_DFF_PN0_/D     7.804    9.540   -1.736 (VIOLATED)

The path starts at a skid buffer's read index, selects the buffer's head word, selects one of
the four partitions' heads, and ends at the header registers and the bank write data. The four
skid buffers sit near their partitions' pins in the north and south margins, so the selected
word crossed most of the die in the same cycle as two multiplexers. The report shows slews of
1.2 to 1.5 ns on those wires.

We added a stage register in the arbiter. The selected word is loaded into it when the stage is
empty or its word is taken, and loading stops after a frame's last word so that the next frame
waits for its own selection. The skid buffers and the ``frm_ready`` credit are unchanged, and
the arbiter still takes a word every cycle. The top unit test passed unchanged (141 frames).

T2 moved the worst path into the channelizer's polyphase filter:

.. code-block:: text

   u_channelizer/u_pfb/tap_product_q[20]$_DFF_PN0_/D   7.827   8.259   -0.431 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Run
     - WNS
     - TNS
     - Worst endpoint
   * - T1
     - -1.953 ns
     - -38.96 ns
     - ``u_arbiter/lqi[7]``
   * - T2
     - -0.431 ns
     - -1.625 ns
     - ``u_channelizer/u_pfb/tap_product_q[20]``
