Busiaro-RXB
===========

Busiaro-RXB is a 16-channel IEEE 802.15.4 O-QPSK receiver bank for IHP SG13G2 at 117.5 MHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   channelizer
   demodulator
   floorplan
   integration
   design_review
