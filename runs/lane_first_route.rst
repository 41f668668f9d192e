Lane, first routed run
======================

The lane went from placement to GDS in under a minute. Sign-off's subset
then failed ``electrical:port_buffers`` on 156 ports, and the target check
read the lane's utilization at 48.0% against 53%.

- Port buffers. The clock-tree stage now puts a buffer on every port and
  holds the port nets against repair. Outputs get ``buf_4``, since they
  drive the top's spine.
- Utilization. The outline had allowed 15% growth for the tree and repair,
  but the routed lane showed none: the tree, repair and antenna cells (about
  4,100) weighed no more than the tie cells that repair merged. The
  allowance went to zero.

=================== ========================= =========================
Figure              Before                    After
=================== ========================= =========================
Die                 1535.04 x 1028.16 um      1474.56 x 982.80 um
Utilization, routed 48.0%                     52.6%
Setup, slow         +1.26 ns                  +1.17 ns
Hold, fast          +0.084 ns                 +0.089 ns
Router violations   0                         0
=================== ========================= =========================

Hold into the SRAMs failed by 0.2 ns after routing until the estimates used
the extraction rules. The flow now adds 0.1 ns of hold margin at the SRAM
clock pins only.
