Incremental ECO on the platform's gcd
=====================================

``flow/common/eco_incremental.tcl`` makes a routed-layout ECO in one
OpenROAD process and routes only the nets that the repairs changed. It reads
``6_final.odb`` and ``6_final.sdc`` with the flow's own extraction
(``6_final.spef``, or the file that ``ECO_SPEF`` names), repairs slew, setup
and hold, legalizes only the new and resized cells and drops the wires of the
nets whose pins changed or moved. The other wires stay in place. They are
encoded as FIXED while the detailed router runs (``flow/common/wire_type.tcl``)
and as ROUTED again afterwards, so the router cannot rip them up. The ECO
stage of the chain (``eco.tcl`` and ``eco_route.tcl``) drops every signal wire
instead and routes the whole block again from its guides, and at the top it
extracts the parasitics itself.

You run the script through the flow's ``run`` target, in the same way as the
other ECO steps. It stops with an error when the parasitics file is missing,
when the router leaves violations, or when a net is left unrouted. Otherwise
it fills, connects the supplies and writes ``6_eco_incremental.odb`` and its
SDC (``ECO_INCREMENTAL_OUTPUT`` renames them).

Run on gcd
----------

The script ran on a copy of the platform's gcd
(``designs/asap7/gcd/config.mk`` in the flow), built to ``6_final`` by the
stock flow, with 4 threads. Hold repair with a 45 ps margin forced buffers
into a design that meets hold. Setup repair was off, since gcd misses setup
at its own clock::

   make -C /opt/orfs/flow DESIGN_CONFIG=/opt/orfs/flow/designs/asap7/gcd/config.mk \
     WORK_HOME=<copy of the gcd build> NUM_CORES=4 run \
     RUN_SCRIPT=<checkout>/flow/common/eco_incremental.tcl RUN_LOG_NAME_STEM=eco_incremental \
     ECO_SLEW_MARGIN=0 ECO_SETUP=0 ECO_HOLD_MARGIN=45 ECO_HOLD_BUFFER_PERCENT=20

The repairs inserted 22 hold buffers and moved no old cell. The router used
the arguments of the flow's own detailed route::

   [INFO RSZ-0032] Inserted 22 hold buffers.
   eco_incremental: 22 new, resized or moved cells (0 old cells moved)
   eco_incremental: 44 nets to route again, 0 wires removed
   eco_incremental: 409 untouched nets fixed
   detailed_route ... -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
   eco_incremental: detailed route took 304 s
   eco_incremental: 0 violations left by the router
   eco_incremental: 0 of 409 untouched nets changed their wires
   eco_incremental: wrote .../6_eco_incremental.odb after 310 s

None of the 44 nets still had a wire when the script came to drop them. The
router counted 17 violations after its first pass, 1 from the 1st iteration to
the 16th, 4 from the 17th to the 21st and none at the 23rd.
``check_antennas`` found no net or pin violation. The timing below is the
script's own, on the flow's extraction with the new nets estimated from their
placement. No timing was taken on the new route.

.. list-table::
   :header-rows: 1

   * - Figure (gcd, ``eco_incremental.tcl``)
     - Before the repairs
     - After the repairs
   * - Setup worst slack
     - -242.1 ps
     - -242.1 ps
   * - Setup TNS
     - -6,527.2 ps
     - -6,527.2 ps
   * - Hold worst slack
     - 28.6 ps
     - 46.1 ps
   * - Hold TNS
     - 0.0 ps
     - 0.0 ps
   * - Slew and capacitance violations
     - 0 and 0
     - 0 and 0

With ``ECO_SPEF`` set to a file that does not exist, the script stopped
before it loaded the design, make returned status 2 and no database was
written::

   Error: eco_incremental.tcl, 14 eco_incremental: no parasitics at .../missing.spef

With the router held to one pass (``DETAILED_ROUTE_ARGS="-droute_end_iter 1
-verbose 1"``), it stopped after the route with status 2 and wrote no
database::

   eco_incremental: 1 violations left by the router
   Error: eco_incremental.tcl, 288 eco_incremental: the router left 1 violations, see .../eco_incremental_drc.rpt

Extraction and the router
-------------------------

The script never extracts, because extraction in the process that routes
breaks the router. On the platform's gcd, short runs routed the unchanged
``6_final.odb`` after one preparation step each. After
``extract_parasitics`` the router stopped at its connectivity check with
``DRT-0206``, listing nets whose pins it had not visited, and it stopped the
same way on a database written after the extraction and read in a new
process. After ``write_def``, after the fillers were removed, after the
incremental global route was opened and closed, and after one cell was
resized, it finished without violations.

The top's ECO settings give no ``ECO_SPEF``, so ``eco.tcl`` extracts in the
process that writes ``5_4_eco_grt.odb`` for the route step. The route step's
second route (``ECO_POST_ROUTE``) also extracts before it routes. Whether
this caused the top's earlier route failures was not tested on the top.

Lane
----

``make lane-eco-incremental`` (commit d0c8070, four threads) started on a
copy of the routed lane of ``make signoff`` at commit 160ecfe before its ECO
round (setup -1.18 ps). The repairs took 333 s: one buffer on two nets with
slew misses and one threshold-voltage swap for the five setup endpoints, no
hold buffer. Six nets were marked for routing (five wires removed) and
90,994 untouched nets were fixed. The router's pin access took 14 minutes
and its track assignment 42 s. A memory guard beside the chain's own lane
route (27 GB) stopped the run at the start of the router's first pass,
with 4 GB of the machine's memory left.

Not run
-------

The script has not finished on the lane and has not run on the top, so its
route time and its result there are not known. Setup repair, corners
(gcd defines no ``CORNERS``, so the parasitics were read once), hold views
and the stop at the resizer's buffer limit (``RSZ-0060``) were not exercised.
A hold buffer limit of 2% still gave the same 22 buffers on gcd, and the same router counts in 275 s. The script
runs no block-wide DRC check on its output and no timing on the new route,
and the output was not finished, written to GDS or signed off. The router's
count is therefore no proof of a clean layout. The router's own checker
(``drt::check_drc``), run apart from the script, counted 13 markers on the
output against 5 on the unchanged ``6_final.odb``, most of them end-of-line
keep-out on the new buffer nets. The reading of constraints again
(``ECO_SDC``) was added after these runs and has run only in
``port_reference.tcl``.
