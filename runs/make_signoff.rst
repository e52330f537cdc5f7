make signoff at commit fb13973
==============================

``make signoff FLOW_HOME=/opt/orfs/flow`` was started at commit fb13973 in
a clean clone with a build folder of its own (no earlier build), with the
thread counts of the chain: four threads for most steps, eight for global
route and the lane's detailed route, twelve for the top's detailed route.

Lane
~~~~

The lane repeated run 8 to the digit: synthesis 17,781.9 um2; after the
tree setup TNS -2.25 ps and hold +19.52 ps; detailed route 24,910
violations after the first pass and 0 after 12 passes; final report setup
-1.18 ps (TNS -0.002 ns); the ECO round swapped one cell's threshold
voltage and routed 4 nets' worth of changes with the whole lane from its
guides (0 violations), and the final report then read +8.50 ps (TNS 0) and
hold +11.7 ps. Lane to its views: 06:33 to 09:28.

``signoff-lane`` (``signoff run signoff/dce_lane.toml -j 6`` beside the
top's flow) ended with ``SIGNOFF PASS dce_lane: 28 passed``; ``lock`` was
not applicable, since the clone's folder had no lock beside it when the run
started. The lane's own checks: utilization, SLVT share, reset simulation
and scan shift pass; the command rate is OPEN (141 of 156 streams, the
listed miss ``command_rate/limit``).

Top
~~~

The top started from synthesis at 09:29 on the lane's new views. Its
detailed route before the ECO ended at 0 violations (39,227, 10,587, 9,065,
759, 92, 43, 40, 40, 1, 1, 1, 0 over 12 passes; the sixth pass read 31,646
after its first pass), so the top does not repeat the sixth pass exactly.
The run was stopped while the final report before the ECO was running, and
its build was lost with the machine; the ECO, the route session, the GDS, the
top's signoff run and own checks, and ``make handoff`` had not run.

Second run, commit 160ecfe
--------------------------

``make signoff FLOW_HOME=/opt/orfs/flow`` was started again from nothing at
commit 160ecfe (the flow of fb13973 with documents changed) on 2026-12-31 at
22:32 UTC, in a clean clone with a build of its own, on a new machine of the
same kind (15 cores, 47 GB).

The lane repeated run 8 again: detailed route 24,910 violations after the
first pass and 0 at the end, final report setup -1.18 ps (TNS -2.24 ps),
the same figures as the first run. Its steps took longer on this machine:

.. list-table::
   :header-rows: 1

   * - Step (lane, threads)
     - Run 8
     - Second run
   * - Synthesis to placement (4)
     - 25 min
     - 39 min
   * - Clock tree and its repairs (4)
     - 10.6 min
     - 18.7 min
   * - Global route and its repairs (8)
     - 11.3 min
     - 21.5 min
   * - Detailed route (8)
     - 54 min
     - 103 min (peak 29.3 GB)
   * - Final report
     -
     - 9.6 min

The ECO round (01:46 to 03:51 UTC) swapped one cell's threshold voltage, so
four nets were to be routed again, and routed the whole lane again from its
guides: 24,908 violations after the first pass and 0 at the end. The final
report then read +8.50 ps (TNS 0), as in run 8. The lane's timing views were
written by 03:55. Before the next steps started the clone was brought to
commit ada9043, whose changes from 160ecfe touch only the top's ECO, targets
outside the chain and documents, so the steps already made stand for that
commit too. The lane's signoff run (``lock`` passes in it, with the lock
beside the clone) and the top's synthesis then started, and the working
session's end stopped both within minutes, before any of their results.

Port budget reference
~~~~~~~~~~~~~~~~~~~~~

``make lane-port-reference`` (commit c82a15a) was run on copies of this
run's lane databases, first with the register that the written constraints
name, then with the committed constraints read again on the same
parasitics (``LANE_REFERENCE_AGAIN=1``), as the top's ECO now does:

.. list-table::
   :header-rows: 1

   * - Database
     - Written register from the mean, SS / FF
     - Register picked again, SS / FF
   * - Global route (``5_1_grt``)
     - -1.6 / -1.7 ps
     - -0.1 / +0.0 ps
   * - Routed, before the ECO (``6_final``, extracted)
     - -4.5 / -3.1 ps
     - +0.3 / -0.2 ps

With the register picked again on the routed lane, setup slack fell by
5.9 ps on the paths from the ports (``scan_en`` into the ``u_context`` scan
enables, +12.7 ps to +6.8 ps) and rose by as much on the paths to them, and
hold slack rose by 2.2 to 2.3 ps from the ports and fell by 2.2 ps to them.
The worst slacks inside the lane do not change (-1.2 ps setup, +11.7 ps
hold). The constraints written after reading again on the global route
equal the flow's apart from the reference register. The sixth top pass
read its worst path, from ``cm_rsp_data[236]``, at -35.4 ps in the flow and
-51.7 ps in sign-off, which counts from the register it picks on the routed
layout; that pass's databases are gone, so the top's own figure is to come
from this run's routed top.
