Route-1: first global route
===========================

``make route`` with eight threads on the RTL of 9876550 (the same run as
cts-2) reached global routing and stopped in the repair that follows it.

Global routing itself had no overflow on any layer:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              648591        223842           34.51%             0 /  0 /  0
   M3              862647        323284           37.48%             0 /  0 /  0
   M4              653316        191687           29.34%             0 /  0 /  0
   M5              758672        183484           24.18%             0 /  0 /  0
   M6              653744        122493           18.74%             0 /  0 /  0
   M7              657050         37308            5.68%             0 /  0 /  0
   Total          4234020       1082098           25.56%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 738028 um

The 1,024-bit return path from the banks was expected to be the congestion
centre. At 25.6% total usage and 37.5% on M3 it is not a routing risk.

The design repair after global routing then failed:

::

   [INFO RSZ-0034] Found 166 slew violations.
   [INFO RSZ-0038] Inserted 332 buffers in 166 nets.
   [INFO DPL-0034] Detailed placement failed on the following 2 instances:
   [INFO DPL-0035]  wire14009
   [INFO DPL-0035]  wire14007
   [ERROR DPL-0036] Detailed placement failed.

The two cells are wire buffers that the repair put on long nets. The most
likely nets are those of the load ports: their pins stand on the north edge
above the macro row, so each net crosses 84 um of macro before it reaches a
cell row, and a buffer placed at its midpoint lands on a macro or in a pin
channel, which are both closed to cells. The database was not kept, so the
two nets were not identified; this is a diagnosis from the floorplan, not yet
a finding.

Next run: name the nets that the repair buffers, then either open a strip of
each pin channel to buffers (a partial blockage instead of a full one), or
move the load-port pins to the channel tops so that their nets run down the
channels, and buffer the north ports in the RTL's port registers' place at the
channel mouths. Detailed routing, extraction and sign-off were not reached.
