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

The two cells are wire buffers that the repair put on long nets. A probe
(global route and the same repair on the clock-tree database, with eight
threads, ending before detailed placement) listed where the repair places its
wire buffers. The repair inserted 258 buffers in 147 nets; 152 wire buffers
stand at or above the macro row's bottom edge (y = 76 um and up), and 83 of
them more than 14 um inside the row, spread from x = 33 to 227 um:

::

   PROBE wire9897 BUFx6f_ASAP7_75t_L at 204.12 108.27
   PROBE wire9901 BUFx6f_ASAP7_75t_L at 218.268 113.94
   PROBE wire9907 BUFx6f_ASAP7_75t_L at 221.238 130.95

The probe's repair is not identical to the failing run's (258 buffers against
332), but it shows the same shape: in the failing run the legalizer found
places for all but two of its buffers. The buffers are most likely on nets
that run from the north-edge pins down across the macro row to the logic
band. A buffer at such a net's midpoint lands on a macro or in a pin channel,
which are both closed to cells. The nets were not traced to their ports in
this session.

Next run: name the nets that the repair buffers, then either open a strip of
each pin channel to buffers (a partial blockage instead of a full one), or
move the load-port pins to the channel tops so that their nets run down the
channels to port registers at the channel mouths. Detailed routing,
extraction and sign-off were not reached.
