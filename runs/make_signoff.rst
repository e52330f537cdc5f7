make signoff at commit fb13973
==============================

``make signoff FLOW_HOME=/opt/orfs/flow`` was started at commit fb13973 in
a clean clone with a build folder of its own (no earlier build), with the
thread counts of the chain: four threads for most steps, eight for global
route and the lane's detailed route, twelve for the top's detailed route.

Lane
----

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
---

The top started from synthesis at 09:29 on the lane's new views. Its
detailed route before the ECO ended at 0 violations (39,227, 10,587, 9,065,
759, 92, 43, 40, 40, 1, 1, 1, 0 over 12 passes; the sixth pass read 31,646
after its first pass), so the top does not repeat the sixth pass exactly.
When this record was written the final report before the ECO was running;
the ECO, the route session, the GDS, the top's signoff run and own checks,
and ``make handoff`` had not run. The working session's end stops the run;
``make signoff`` called again in the same build goes on from the step that
had not ended.
