Top ECO trial on the second pass
================================

The ECO stage (``make top-eco``, ``flow/common/eco.tcl`` and
``eco_route.tcl``) was tried on a copy of the second pass's routed top, with
the lanes of run R1. Its repairs work. Its detailed route does not yet, so no
repaired layout exists and the sign-off record of the top is still that of
the second pass (``runs/dce_top_signoff.rst``).

Repairs
-------

The repairs ran on parasitics that the session extracted itself, read into
the slow and the fast corner, 8 threads. Figures are the session's own, with
the new cells' wires estimated, not routed::

   eco: before
   worst slack max -276.1
   worst slack min -175.4
   tns min -48607.0
   eco:   1339 slew, 4 capacitance violations
   [INFO RSZ-0038] Inserted 734 buffers in 579 nets.
   [INFO RSZ-0051] Resized 21 instances: 9 up, 0 up match, 0 down, 12 VT
   [INFO RSZ-0046] Found 3600 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 59 hold buffers.
   eco: after the repairs, before routing
   worst slack max 3.3
   worst slack min -27.5
   tns min -207.0
   eco:   178 slew, 2 capacitance violations

.. list-table::
   :header-rows: 1

   * - Figure, session's own STA
     - Before
     - After the repairs
   * - Setup worst (cloned clock gate's enable)
     - -276.1 ps
     - +3.3 ps
   * - Hold worst / TNS
     - -175.4 ps / -48.6 ns
     - -27.5 ps / -0.2 ns
   * - Slew and capacitance violations
     - 1,339 and 4
     - 178 and 2

The setup repair resized cells on the arbiter's input path, whose port buffer
(a ``BUFx2``) drove 44 fF of wire. The hold repair reported only 59 buffers
for 3,600 endpoints. Why so few sufficed was not examined, and the hold
figure has not been confirmed by sign-off.

Detailed route
--------------

Three tries, none of which gave a layout:

1. With the 3,955 cells of the merge's crowded patch padded by two sites and
   legalized again, and the 5,067 nets under the router's markers ripped up,
   the incremental global route had not ended after an hour on one thread.
   Cells had moved up to 94.8 um. Stopped, and the option removed.
2. Without them, 9,639 nets were marked and routed globally in a few
   minutes. The detailed route in the same session was stopped by the
   machine's memory limit at 25.7 GB, three minutes into its first pass,
   beside a sign-off run.
3. With the detailed route in a session of its own (``eco_route.tcl``), the
   router read 763,412 guides, one set for every net, and its first pass
   counted 3.1 million violations at half way (the full route of the second
   pass counted 18,531 there). The count suggests that it routes every net
   again while the old wires stay in place, which was not confirmed.
   Stopped after 23 minutes.

The next try removes every signal wire and keeps the guides, so that the
router starts from the repaired netlist as the stock detailed route does.
At the top that costs a full detailed route (2 h 37 min for five passes in
the second pass), so it belongs to the next pass rather than to an ECO.

Not run: the final report, the GDS and sign-off of a repaired layout.
