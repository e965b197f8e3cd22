Adapazari-HARQ receiver
=======================

``harq_rx`` is the receive half of a hybrid FEC and retransmission scheme for one 100 GbE port of a remote-production IP
video gateway, built in ASAP7 at 850 MHz. It recovers lost RTP media packets from SMPTE 2022-1 row and column FEC,
requests the rest with generic NACKs, and delivers every packet once on AXI4-Stream.

.. toctree::
   :maxdepth: 1

   plan
   interface
   microarchitecture
   protocol_models
   integration
   rx_fclk_arrival
   design_review
