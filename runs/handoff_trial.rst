Hand-off views from the second pass
===================================

``make handoff`` was run on the routed layouts that exist, read in place
through its make variables, to try the scripts before the final layouts.
Two sets were used. The first pairs the top's second pass with the lane of
run R1, on which that top was built and signed off, and with both levels'
sign-off runs of that pass. The second pairs the same top with the lane of
run 5, which the top has not been built on.

.. code-block:: sh

   make handoff LANE_RESULTS=<lane>/results/asap7/dce_lane/base LANE_ABSTRACT=<lane>/abstract \
     LANE_SIGNOFF=<signoff>/dce_lane TOP_RESULTS=<top>/results/asap7/dce_top/base \
     TOP_SIGNOFF=<signoff>/dce_top_record LANE_RUN="lane run R1" TOP_RUN="top second pass"

Run R1 with the second pass
---------------------------

The check passed on all 38 views at commit d7fca23, with a clean tree. The
whole target took 3 min 41 s and 1.4 GB of disk, and its largest process
needed 1.95 GB.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Peak memory
   * - Lane views copied and hashed
     - about 3 s
     - under 1.95 GB
   * - Top LEF and Liberty, SS, TT, FF (one OpenROAD session each, 4 threads)
     - 67, 71 and 69 s
     - 1.95 GB
   * - Top views copied and hashed
     - about 3 s
     - under 1.95 GB
   * - Pin and clock tables
     - 1 s
     - under 1.95 GB
   * - ``check_handoff.py``
     - 14 s
     - 0.83 GB (KLayout reading both GDS)

::

    check_handoff: dce_lane/netlist/dce_lane.v: 87341 instances, as the final database
    check_handoff: dce_top/netlist/dce_top.v: 64399 instances, as the final database
    check_handoff: dce_top/lib/dce_top_SS.lib: 2370 pins, as the LEF
    check_handoff: dce_top/gds/dce_top.gds: top cell dce_top, outline 919.824 x 445.920 um as the DEF
    check_handoff: dce_top.gds merges the lane of dce_lane.gds (930176 shapes)
    check_handoff: PASS

The top's ``6_final.gds`` already holds the lane's layout: its ``dce_lane``
cell has the same 930,176 shapes and 248 child cells as the lane's own GDS,
so the hand-off copies it and the check compares the two. The orientation
table gives R0 and MY for the engine and R0 and MX for the lane, which are
the orientations that the top uses for its lanes.

Two faults in the scripts showed on the way. The Liberty views list ``VDD``
and ``VSS`` as input pins, so the first pin comparison failed on every
Liberty until the LEF's supply pins were left out of it. A second run
failed 21 views as stale because tracked documents were edited while it
ran, so the rows written after the edit carried a dirty tree against the
manifest's clean one. That is the intended behaviour, and the message now
names the dirty flag.

Run 5 with the second pass
--------------------------

Every view was written in 3 min 55 s, and the check failed with six
failures, all on what ties the levels together: the lane's LEF, its three
Liberty views and its GDS differ from those that the top's sign-off run
read, and the lane cell inside the top's GDS differs from the lane's GDS.

::

    check_handoff: FAIL lib the top was signed off on another lane lib than the hand-off's SS view
    check_handoff: FAIL gds the top was signed off on another lane GDS than the hand-off's (.../lane5_build/.../6_final.gds)
    check_handoff: FAIL gds the dce_lane cell in dce_top.gds differs from dce_lane.gds (layers [((20, 0), ...
    check_handoff: FAIL (6 failures)

The lane's LEF message then read "another lane lef than the hand-off's
view", and now names the view as LEF or Liberty and leaves out the empty
corner.

This is the expected result. The hand-off can only be made from a top that
has been built and signed off on the lane that it hands over.

Self-test
---------

``scripts/check_handoff_selftest.sh`` links a copy of the first set's
views, plants seven faults and runs the check on the copy. The check failed
with 12 failures and reported every fault, and the self-test passed in
18 s.

.. list-table::
   :header-rows: 1

   * - Fault
     - Reported as
   * - A corner's SPEF removed
     - ``FAIL missing dce_lane/spef/dce_lane_FF.spef is in the manifest and not in the folder``
   * - A pin removed from the lane LEF
     - ``FAIL lib dce_lane/lib/dce_lane_SS.lib pins differ from the LEF: 1 only in the Liberty ['core_rst_n']``
   * - An instance removed from the lane netlist
     - ``FAIL netlist dce_lane/netlist/dce_lane.v has 87340 instances, the final database 87341``
   * - An SDC dated before its source
     - ``FAIL stale dce_top/sdc/dce_top_func_SS.sdc is older than its source``
   * - Another commit on one manifest row
     - ``FAIL stale dce_top/lib/dce_top_TT.lib was built at commit 000000000000``
   * - A file that the manifest does not list
     - ``FAIL unlisted dce_top/gds/extra.gds is not in the manifest``
   * - The lane GDS's top cell renamed
     - ``FAIL gds dce_lane/gds/dce_lane.gds has top cells ['dce_lane_renamed'], expected dce_lane``

Not checked
-----------

No view was read by a tool of the NPU's flow. The Liberty views were not
compared with a flat timing run of the netlists and parasitics, and the
SPEF files were not read against the netlists here, although sign-off timed
exactly these pairs. The top's Liberty has only the ``func`` mode. The
figures in the tables rest on the second pass and on run R1, and will
change with the final layouts.
