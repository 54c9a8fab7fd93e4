Compact-1: the derivative's first full run, to global route
===========================================================

``make compact-flow-grt NUM_CORES=4`` from the derivative's settings at
1.3 : 1 and 64% (``flow/config_compact.mk``), on the updated kit, in the
build folder beside the base. It reached global route in the same database
as compact-trial-3 (wire length 593,599 um in both), with no overflow::

   Total          3409810        860361           25.23%             0 /  0 /  0
   worst slack max 0.84

Its detailed route (``make compact-finish NUM_CORES=4``) was started and
stopped after 16 minutes, still in its first pass, because its 17 GB would
have kept the release run's ECOs from the 28 GB their router waits for. The
derivative has not been routed, extracted or signed off.

Since the trials, the bank channels' floor was raised from 8.2 to 10.0 um
(design review D2); the chosen channels of 11.54 um meet it, so the
floorplan is unchanged. The congestion map and unit picture of this
floorplan are those of compact-trial-3.
