Mutant survivors
================

``signoff run signoff/rce.toml --only mutants`` was run on the bench of
7de60df with the default draw and with ``--seed 1``, ``2`` and ``3``. Each
draw took 200 to 260 s.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before the new cases
     - After
     - Survivors left
   * - default
     - 28 of 30, control 17 of 20
     - 29 of 30, control 18 of 20
     - 19, 102, 109
   * - seed 1
     - not run
     - 29 of 30, control 18 of 20
     - 13, 103, 108
   * - seed 2
     - 25 of 30 (under the bar of 26)
     - 27 of 30, control 20 of 20
     - 9, 18, 27
   * - seed 3
     - 28 of 30, control 18 of 20
     - 29 of 30, control 19 of 20
     - 17, 94

Killed by new bench cases: ``accept_trig`` stuck at 1 in the ring node (a
second commit swept over the cycles after busy clears), a square-term bit in
the scorer (a hit-term sweep at small ``K_HIT``), start cells set by single
high offset bits, staged-register read-back, trig registers rewritten while
held, and a march timing bound per step and fetch in run ``tiles``.

Survivors left, with the reason that no port shows them. These are reasoned
from the specification and the RTL, not proved:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why the ports do not show it
   * - 19
     - ``next_x[9]`` stuck at 0 in the marcher's window-exit test
     - A beam leaving the window in x makes one fetch before it stops. Outcome
       and step count are the same, and the stall is allowed by the
       specification's fetch rule.
   * - 102, 27
     - the round-robin last-grant update of a bank arbiter changed
     - A marcher is granted on one bank at most once in 9 cycles, so even a
       fixed priority keeps every wait within ``MARCHERS`` grants. A directed
       case with 8 marchers on one bank and 60 tile writes gave the same
       largest wait (8 grants) and the same scores.
   * - 109, 13, 17, 9, 18, 103
     - a bank output register loaded more often
     - The extra loads are idle reads or loads after writes; each fill is
       taken at the edge after its own load, so an extra load is never used.
   * - 108
     - extra trig-table reads
     - They feed an empty slot of the setup pipeline that is never launched.
   * - 94
     - ``stage11_valid`` of the scorer resets to 1
     - One stray beam score goes to a free context a few cycles after reset,
       and the next pose start on that context clears it. No pose can start
       that early.
