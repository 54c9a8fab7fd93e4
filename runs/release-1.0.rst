Release 1.0
===========

Both sign-off configurations with the release bars, on the databases of
closure-3 (closed) and eco-1 (ECO), in their build folder at edb7c6f with
``runs/signoff.csv`` holding closure-2's ``rce`` rows and eco-1's
``rce_eco`` rows and ``signoff/pending`` empty. The two ran side by side
with six cores each::

   signoff run signoff/rce.toml -j 6 --release --out build/signoff/rce_release
   SIGNOFF PASS rce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/rce_eco.toml -j 6 --release --out build/signoff/rce_eco_release
   SIGNOFF PASS rce_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each took about 22 minutes. The ECO's run passes one check more than its
``--record`` run, the record itself.

How the databases were built, each step in the same build folder (the runs
closure-3 and eco-1 give the figures):

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Result
   * - ``make flow-final NUM_CORES=8`` in an empty build folder
     - 70f772a
     - base GDS, 134 minutes
   * - ``make closure NUM_CORES=8``
     - 0ce682b
     - closed GDS, 37 minutes
   * - ``make eco NUM_CORES=8``
     - a351ae3
     - ECO GDS, 40 minutes (after two starts stopped by RSZ-0074)
   * - the other steps of ``make signoff``, one by one
     - 0ce682b to edb7c6f
     - each passed

Later commits change neither the base flow's inputs nor the closure's
behaviour: ``ECO_GLOBAL_ROUTE`` and ``ECO_ESTIMATE`` are set by ``make eco``
only. ``make signoff`` was not run as one command from a clean checkout, so
its closing line cannot be quoted. The steps that it runs, with their
results here:

::

   flow-final passed          closure passed             bumps-check passed
   signoff-run passed         scan-shift-final passed    scan-shift-fault-final passed
   four-state passed          four-state-fault passed    place-figures-final passed
   clock-report-final passed  clock-report-fault-final passed
   kit-update-fault passed    banned-count-final passed  eco passed
   eco-check passed           eco-check-fault passed     signoff-run-eco passed
   scan-shift-eco passed

CI: ``.ci/run`` with HOME unset on a fresh clone of edb7c6f ended
``9 passed, 0 failed`` in 1,069 s, pinned to seven cores beside the ECO.

On the release commit 7332668, ``.ci/run`` with HOME unset on a fresh clone,
with its package step and nothing else running, ended ``9 passed, 0 failed``
in 860 s.
