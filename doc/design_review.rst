Design review
=============

The architecture plan was reviewed twice by reviewers who had only the
requirements and the plan. Each finding below was shown with a concrete
failing case, and the plan was fixed as stated. R1 to R14 are the first
review, S1 to S6 the second.

Each finding is covered by runs of the top-level bench (``dce_top_tb``) or the
lane bench (``dce_lane_tb``), named by their ``+test=`` argument and described
in Testbenches (Runs), by runs of the protocol models, or by flow runs. Every
run of both benches passes under the sign-off tool's bench check (15 top runs
and 10 lane runs), and the 18 runs of the protocol models pass. Flow figures
come from placement or global routing with ideal clocks, so they are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 25 25 10

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - One distance block type with two distance trees selected by copy
       length (quality 10 and 11 output). The second copy is decoded with the
       first tree and the stream loses sync without an error.
     - critical
     - The distance tree is chosen for each command from the copy-length
       context. The four 256x32 macros hold a pool of insert-and-copy and
       distance tables sized by used symbols, with rows 34 to 41 for up to
       eight distance trees. Trees of the previous type are dropped first and
       a missing tree is rebuilt on use.
     - Top ``+test=trees`` (``distance_trees_by_context``, and
       ``postfix3_direct120`` closed after 745 tokens). Lane ``+test=hand``
       (``distance_trees_by_context`` to its end, ``postfix3_direct120`` closed
       after 900 tokens) and ``+test=save_hand``
     - pass
   * - R2
     - Nine streams are opened while every lane waits for input inside a long
       header and the next beat belongs to the ninth. Saving a lane loses its
       partial code lengths, and refusing the beat blocks the input port.
     - critical
     - No implicit swapping. Streams are opened, saved, resumed and closed by
       command, a save completes only at a safe point, and beats for a stream
       that is not resident are accepted, dropped and counted.
     - Stream protocol model (fault 9). Top ``+test=scheduler`` (a save
       commanded inside a header with its input held back, other lanes
       progressing, and beats of a saved and a never-opened stream dropped and
       counted). Lane ``+test=special`` (a save in a header, and a close over
       it) and ``+test=save_hand``
     - pass
   * - R3
     - A long copy under a uniform context-map row leaves history bytes
       unknown. A later literal under a non-uniform row, or a short copy of
       those bytes, uses them as valid.
     - critical
     - A valid bit for each history byte, kept in the record. A copy from an
       invalid or outside byte writes invalid bytes, and a literal that needs
       one under a non-uniform row reads the tail word.
     - Top ``+test=history`` (``uniform_then_far_copy`` with its tail words
       held back). Lane ``+test=history`` (its first tail word held for 6,000
       cycles)
     - pass. A lane that marks every copied byte invalid also passes, because
       it only waits longer (Testbenches, Mutant check).
   * - R4
     - A stream is saved while tokens wait in its lane with ``tok_ready``
       low, then resumed on another lane whose tokens overtake them.
     - critical
     - A save completes only when every token of the stream has left the
       lane.
     - Stream protocol model (fault 3). Top ``+test=backpressure``
       (``tok_ready`` held low across a save, resume on another lane). The lane
       bench rejects an event raised while a token waits in every run
     - pass
   * - R5
     - A simple prefix code with ``NSYM`` = 1, or a code-length code with one
       non-zero length, has a zero-length code that four-bit lengths and 15
       compares cannot express.
     - major
     - A single-symbol flag and symbol in the limit row, decoded with no
       advance, and kept with the saved code lengths.
     - Top ``+test=trees`` (``single_symbol_codes``, saved and resumed twice).
       Lane ``+test=hand`` and ``+test=save_hand`` (saved four times)
     - pass
   * - R6
     - A stream on the firmware path (``NBLTYPESL`` = 65) keeps its lane, and
       its later beats fill the lane and hold ``in_ready`` low for all
       streams.
     - major
     - The lane is freed on a firmware-path event, and the stream's later
       beats are dropped and counted.
     - Stream protocol model (firmware path, ``protocol_two``). Top
       ``+test=scheduler`` (``firmware_65_types`` while seven streams decode,
       with its later beats dropped and counted). Lane ``+test=special``
     - pass
   * - R7
     - ``in_ready`` derived from ``in_stream`` through the stream table has
       about 420 ps of logic and M7 wire against 220 ps.
     - major
     - ``in_ready`` comes from a flop, and the beat waits in a holding
       register before the lookup.
     - Top placement run J, slow corner, ideal clocks (First top placements)
     - The worst ``in_*`` path into the holding register has +52.6 ps of slack
       placed, an estimate. The top's ``core_clk`` WNS is -75.1 ps placed
       (run L) on other paths. Not yet timed after the clock tree or routing.
   * - R8
     - The code-length buffer has one port and no write mask, and the length
       decoder, the table builder and the saving of finished trees all need
       it during a header.
     - minor
     - Lengths are collected in a flop row and written whole, the builder has
       priority, and saves use free cycles.
     - Top ``+test=trees`` (the three 704-symbol trees of the first header of
       ``largest_parameters``, closed after 690 tokens, with ``BUILD_MAX``
       checked). Lane ``+test=hand`` (closed after 1,100 tokens, past its
       second header). The second back-to-back header runs in the lane bench
       only
     - pass
   * - R9
     - Counting the rebuild from the last code length written includes the
       wait for the builder (380 cycles for the second of two trees).
     - minor
     - The bound is counted from the start of the build to the table marked
       ready.
     - Top ``+test=workload`` (``FIGURE rebuild_cycles``) and ``+test=trees``
       (``BUILD_MAX`` bound). Lane ``+test=vectors`` and ``+test=registers``
       (``BUILD_MAX``)
     - pass. 326 cycles at ``BUILD_WIDTH`` 8, against 512. The figure covers
       only the first tables of the rebuild stream.
   * - R10
     - Block-switch symbol tables need up to 660 slots, and rows 42 to 63
       held 550 under one reading.
     - minor
     - Rows 48 to 63 of both macros, 800 slots.
     - Lane ``+test=hand`` (``block_types_256`` to its end, and
       ``literal_trees_40`` with more than 32 literal trees). The top bench
       leaves both to the lane bench, because their headers take about 75,000
       and 46,000 cycles
     - pass in the lane bench, not run at the top
   * - R11
     - A core-only reset between the two ``cfg_clk`` edges that carry done
       into ``reg_ack`` resets the read data while it is captured.
     - minor
     - The core-side read-data register has no reset, and an access whose
       done was set before the reset completes with its data.
     - Top ``+test=registers`` (a core reset started in each of 72 cycles of a
       read of ``ID``) and ``+test=reset_min`` (all resets in each cycle of a
       read)
     - pass
   * - R12
     - A 179 x 143 um lane gives 52.6% before the hold buffers of about 1,400
       SRAM inputs, and 53.4 to 54.6% routed.
     - minor
     - The lane is planned at 184 x 145 um and the die at about 778 x 386 um.
       The outline is sized again from the first routed lane at RTL freeze.
     - Lane utilization check on the routed lane of run R1 (Lane, first full
       pass)
     - The lane was sized again to 219.456 x 174.96 um. Routed, it has 51.88%
       against 52% (pass band 50 to 54%).
   * - R13
     - The top's ``core_clk`` flops (about 3,500) in one chain are longer
       than any row chain.
     - minor
     - They are split into chains no longer than a row chain.
     - Scan shift simulation of the placed lane, and of the placed top with
       its eight lanes' netlists (Top scan chains)
     - The lane's eight chains of 947 and 948 flops shift correctly. At the
       top, the 16 row chains hold 3,956 to 3,964 flops, since each hub's
       flops join the row chains under its column, and the top's two
       ``core_clk`` chains 3,541 each, ``ring_clk`` 1,154 and ``cfg_clk`` 84.
       All 20 chains shift correctly.
   * - R14
     - The spine wire count left out about 110 wires (register path, scan
       links, clock trunks and resets).
     - minor
     - Counted, and the spine is about 84 um.
     - Global route of top run L (First top placements, Results)
     - No overflow. 2,475 nets cross the spine west of the centre against the
       plan's 1,680, using 48.7% of the M4 and 37.1% of the M6 tracks. The
       corrected count is still 795 nets short.
   * - S1
     - A save dropped input beats that the lane had already accepted, and a
       lane saved inside a header could wait forever for input.
     - critical
     - A saving stream stays resident until its safe point. The lane then
       discards its unread beats, and ``SAVED`` reports the input byte
       position from which the NPU resends.
     - Stream protocol model (faults 2 and 9). Top ``+test=scheduler`` (resend
       position beyond the header), ``+test=save_random`` seeds 1 and 2
       (resend held back after half the resumes) and ``+test=dispatch`` (a
       beat without a credit in the holding register in the cycle of the
       resume's dispatch). Lane ``+test=save`` seeds 1 and 2,
       ``+test=save_hand`` and ``+test=special``
     - pass
   * - S2
     - A firmware-path event freed the lane without saving the state that
       firmware needs to decode the meta-block and continue the stream.
     - critical
     - The lane writes a record for the meta-block boundary and drains its
       tokens before the event, which reports that meta-block's input byte
       position.
     - Stream protocol model (fault 5). Top ``+test=scheduler`` (``FIRMWARE``
       at byte 184, read after the stream's ``EVENT`` token) and
       ``+test=errors`` (resume from a ``REGION`` record). Lane
       ``+test=special`` (record written before the event)
     - pass. The record read-back before the event is checked with writes
       executed 20 to 300 cycles late (top ``+test=credits``, model case
       M5) and with one context-memory credit (top ``+test=slow_credits``).
   * - S3
     - The tail word did not fit one access, so a lane could pair old bytes
       with a new count.
     - major
     - The tail is 24 bytes and a 64-bit count in one 256-bit word, written
       whole by the window-copy engine.
     - Stream protocol model (tail word as one access). Top and lane
       ``+test=history``, and every run with far copies, in which the bench
       writes the tail word and its count as one 256-bit word
     - pass
   * - S4
     - The tail word's count could match a count of the previous stream with
       the same ID, and the count was lost on a save.
     - critical
     - The count is kept in the record, the lane writes an unmatchable count
       at open, and an ID is opened again only after the window-copy engine
       has finished its earlier tokens.
     - Stream protocol model (faults 4, 6, 8 and 11). Count in the record: top
       ``+test=save_random`` seeds 1 and 2 and ``+test=backpressure``, lane
       ``+test=save`` seeds 1 and 2. Write at open: the context-memory checks
       of both benches in every run. Reopen of a stream ID: top
       ``+test=reopen`` (the ID opened again in its old region, over a tail
       word whose count is the new stream's first wait, on the same lane and
       on another, with the memory fast and slow) and ``+test=credits``
       (model cases M4, M6, M7 and M10)
     - model and bench runs pass. The open read-back is checked with
       requests executed 20 to 300 cycles late and with one credit
       (``+test=slow_credits``).
   * - S5
     - An asynchronous reset assertion reached synchronously reset flops at
       any point of the clock cycle.
     - major
     - Each synchronizer output passes through two plain flops before use,
       and the minimum reset lengths include those cycles.
     - Top ``+test=resets`` (each reset alone in mid-traffic) and
       ``+test=reset_min`` (each reset at its minimum length, alone and
       together, and in each cycle of a register transfer). Lane
       ``+test=special`` (a reset in mid-stream)
     - pass
   * - S6
     - One lane that stops taking input held the common ``in_ready`` low and
       starved the other lanes.
     - major
     - Per-stream input credits (``in_credit_*``), two at residency and one
       for each emptied beat buffer.
     - Stream protocol model (faults 1 and 7). Top ``+test=history`` (one lane
       stalled on its tail words while the other streams finish) and the input
       driver's credit checks in every top run
     - pass

The rules that the protocol models added to these fixes are listed in
Protocol models (Decisions).

Closure findings
----------------

The first full pass of both levels was read for causes: run records, the
pending list, the layout pictures and the worst paths. Each finding below
names the figure that showed it. C1 to C3 and C8 are RTL changes made in one
batch ahead of the lane's next synthesis, and each is listed with its reason
in the plan (RTL changes after the freeze).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - ID
     - Finding
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - C1
     - 22,101 cells, 29% of the lane, sit in ``dce_lane``'s own logic
       (headers, context maps, block switches, command sequencing, safe
       points and stream records). The floorplan cannot place them as units
       and the area report cannot say where they go (run 5).
     - major
     - Split into modules by function, one a file, proven equivalent to the
       lane before the split.
     - Equivalence run of the split, both benches and the mutants
     - fixed. Four modules (``u_record``, ``u_header``, ``u_map``,
       ``u_sequencer``). ``make check-lane-split`` proves the lane
       equivalent to the lane before the split (commit e96ba91) in 158 s.
       Both benches pass unchanged. Lane mutants 27 of 30 and 17 of 20
       after new tests for the split's survivors (run record Lane split
       into units). Run 6's synthesis reports cells by unit.
   * - C2
     - Three encoder streams outside the workload take 3.02 to 3.04 cycles a
       command symbol against 3 (lane bench). Streams of commands without
       literals take up to 4.9 with short codes, 5.3 with random code shapes
       and 15.0 with copies of 22 to 69 bytes at distances up to 32 (lane
       rate run).
     - major
     - Cycles a command counted by cause in the lane bench, and the lane's
       own pipeline cost fixed where it causes the excess. None for the
       streams without literals in the RTL of the present layouts: the miss
       is listed with a bound that the lane meets on each class.
     - Lane bench, every stream. Lane ``+test=rate`` (``make check-rate``),
       156 streams, each held to its class bound and to 3.0
     - fixed for the three streams (history steps of 16 and 8 bytes:
       3.044, 3.001, 3.019 to 2.947, 2.980, 2.996). The plan's Command rate
       says which stalls are left out. ``quality11_window22_text_markup``
       reads 3.016 and stays a listed miss: each of its commands takes six
       cycles by the window-fill checks. Streams of commands without
       literals are a listed miss (``command_rate/limit``). On the RTL of
       commit dfa0bdb, 141 of the 156 rate streams read above 3.0, short
       codes 2.373 to 4.864, random code shapes 3.058 to 5.256 and long near
       copies 4.207 to 14.987, and every stream lies within its bound, at
       most 95.5%, 94.3% and 100.0% of it. In counted cycles the bound is
       3.0 a symbol plus 197 a stream for the short codes. For the random
       code shapes it is 3.0 a symbol plus 3 for each copy of 21 bytes at a
       distance of 32 or less (at most 4.0), 287 a stream and 5 for every 32
       bytes of input. For the long near copies it is ``max(11, h)`` for
       each command but the last, where ``h`` is the history engine's gap
       after the copy (at most 30, or 15.0 a symbol), plus 37 a stream. An
       explicit distance takes six cycles for its two symbols with none to
       spare, and the history engine holds each commit after a near copy of
       21 bytes or more. Commands near the end of the meta-block (83 and 14
       bytes) and of the input (87, 67 and 63 bits) stop, which costs the
       next explicit command five cycles, and a refill at a beat boundary
       stops at most one command a beat. The first distance counts 8 cycles
       besides its tree's reload, which is a rebuild and is left out
       (Testbenches, Rate run).
   * - C3
     - No bench run reopens a stream ID (S4), drives every model
       counterexample (M1 to M14), or delays context-memory responses by up
       to 64 cycles at the fewest credits.
     - major
     - Bench runs added for each.
     - Top and lane benches
     - open
   * - C4
     - The worst setup path (-71.6 ps, run 5) runs from a command table's
       read data to a row table's address across the lane, through command
       logic placed 100 um east of both tables. The symbol engine stands in
       two groups.
     - major
     - Limit and offset rows beside the command tables, and the symbol
       engine, bit reader and command sequencer placed by region between the
       row and command tables.
     - Lane runs from run 6, worst path of each loop at placement and global
       route
     - partly fixed. Trial 6a (run 5's netlist): the command table into
       the row tables -85.4 to -39.9 ps at placement, and sign-off setup
       -71.6 to -7.9 ps. Fences by region failed: the placer diverged
       (GPL-0305, it counted every fixed instance into the fence), and
       drawing the modules into a fence after placement lost 200 ps. Run 6
       (split RTL) ended its global route at -53.5 ps and read -13.2 ps in
       sign-off after its first ECO (30 endpoints, all into the stream
       record's event registers). A second ECO round gave those registers a
       later clock, and the signed lane reads +7.3 ps at SS (sign-off PASS,
       commit f132a8f, runs/dce_lane_pass6.rst). Run 8, on the repaired
       RTL with the same floorplan, ended its global route at -16.3 ps and
       reads +5.7 ps in sign-off after one ECO round (sign-off PASS, commit
       859d7aa, runs/dce_lane_pass8.rst). The bit reader and the
       stream record still stand at the east edge, which the next lane
       placement should answer.
   * - C5
     - Port register skew 93.1 ps against 62.5 ps (run 5). All 167 registers
       over hang on one parent buffer, which stands west of the west bank
       column while its leaves stand in the bank channel. With M5, the only
       layer over a macro, running north-south, that net runs around the
       column's end (46.8 fF, 110 ps of wire).
     - major
     - Stacked macros stand 2.16 um apart, so M4 can cross a column. Skew is
       reported by region after global route.
     - Lane runs from run 6
     - fixed: port register skew 29.4 ps at SS in trial 6a and 48.4 ps in
       run 6 (sign-off ``clocks`` passes).
   * - C6
     - Eight M4 spacing markers at the first read data pin of every SRAM that
       has another SRAM abutting below it (run 5). The pin lies 48 nm above
       the macro's edge, and the lower macro's obstruction needs 72 nm of
       wide-metal spacing.
     - minor
     - The same gap between stacked macros, and the floorplan check fails on
       stacked macros closer than it.
     - Lane runs from run 6, ``check_floorplan.tcl``
     - fixed in trial 6a and run 6: no router marker.
   * - C7
     - 15 pins over the slew limit at SS (run 5), among them leaf buffer
       inputs behind the same long parent nets as C5.
     - minor
     - Fixed with C5, the rest by repair at 80% of the limit.
     - Lane runs from run 6
     - fixed: no clock pin over in trial 6a, and the second ECO round on
       run 6, which repairs slew with a 10% margin, leaves no pin over at
       any corner (worst 0.2999 ns at SS, sign-off PASS, commit f132a8f).
   * - C8
     - The token merge's output patch held 4,034 cells and 20,614 pins in
       50 x 25 um, with 2,473 router violations, 349 DRC markers and 108 LVS
       shorts (top, second pass). ``tok_ready`` loaded the whole merge.
     - critical
     - ``tok_ready`` registered with a skid entry, hub queues apart from the
       port's packing, and the ``tok_`` pins spread over their queues.
     - Top bench, top global route of the third pass
     - RTL done: a queue beside each hub, port slots with a skid entry,
       ``tok_ready`` reaching 12 flops and 8 gates of the port stage only.
       In the third pass on lane run 6's views the router converged to no
       violation, ``routing`` and ``lvs`` pass and the patch is gone
       (runs/dce_top_pass3.rst). Fixed, with ``drc`` still to be read on
       that layout.
   * - C9
     - The top on run 5's views stopped in global route with 348 gcells over
       around the region file and the merge. 2,475 nets cross the spine
       against 1,680 planned.
     - critical
     - Demand against track supply counted by layer across the spine, and
       the region file and ring stages placed from that count.
     - Top third pass, global route
     - partly fixed. 175 of the 348 gcells over were the tree builder's
       double-spacing rule on clock root nets, now taken off. With the new
       merge, the top on run 5's views routed globally with no overflow
       after 11 extra iterations (runs/dce_top_pass3.rst). The region file
       placed by script made it worse (505 over) and was dropped. Fixed:
       the third pass on run 6's views routed globally with no overflow
       after 12 extra iterations and in detail with no violation.
   * - C10
     - Setup -341.9 ps on cloned clock gates' enables from ``cm_rsp_valid``,
       and test-enable slews up to 1.574 ns (top, second pass).
     - critical
     - Gates placed where their enables arrive, enables repaired after the
       tree, and a buffered test-enable tree from ``test_mode``.
     - Top third pass
     - partly fixed on run 5's views: enables and test enables repaired to
       250 ps after the tree (worst 152.9 and 261.3 ps, from 1.43 and
       1.53 ns), a buffered test-enable tree. Setup after global route still
       -277.4 ps at the arbiter's cloned gates, whose registers the placer
       left over the lanes. With the pull-back of stranded cells, the third
       pass on run 6's views reads -78.6 ps on that gate in sign-off. In the
       trial with trunk repeaters the same enable read -238.3 ps after
       global route. Fixed in the fourth pass: the gate is gone, the
       response port registers take the port in every cycle (RTL change
       after the freeze), and setup after the tree read +5.9 ps
       (runs/dce_top_pass4.rst).
   * - C11
     - Hold -175.4 ps at SS and 2,122 endpoints at FF, mostly scan inputs,
       behind the lanes' and hubs' skew (top, second pass).
     - critical
     - Top tree balanced to the lanes' clock pins with the lanes' insertion
       delay per corner from their routed views, hold repaired after the tree
       and after global route.
     - Top third pass, flat timing
     - open. Third pass on run 6's views: hold -49.6 ps at SS and
       -77.6 ps at FF (1,556 endpoints, 1,312 of them scan inputs), flat
       hold -83.2 ps at SS. On its global route the lane clock pins spread
       over 181 ps, behind one unbuffered 230 um trunk net. Repeaters on the
       trunk (commit 3877ba7) put them within 34 ps in a trial to global
       route, where hold after the repairs read -68.6 ps (-74.8 without
       them). The fourth pass, with the repeaters, reads hold -195.0 ps at
       FF on 662 endpoints (TNS -7.86 ns, against -28.1 ns in the third
       pass) before its ECO, the worst on one ring register behind four
       long-wire repeaters. The ECO's first run made hold -116.0 ps at FF
       on 873 endpoints through faults of the ECO script. After their fix
       its second run reads -40.4 / -78.7 / -97.2 ps at SS / TT / FF (381
       endpoints at FF, TNS -4.99 ns), worst the scan input of
       ``u_arbiter/assembly[24]`` behind a clock buffer that the hook put on
       a trunk net (now leaf nets only, not yet run). Flat hold -93.6 ps
       at SS in func (runs/dce_top_pass4.rst). Fifth pass after its ECO,
       which repairs hold on the detailed route's own extraction and routes
       the block again (commit 83cbcee, kept in fb66ae9): hold met at SS and
       TT, -2.3 ps at FF on 3 endpoints (TNS -0.004 ns), in func and shift
       (sign-off from commit 7aa3b45, runs/dce_top_pass5.rst). Open by
       those 2.3 ps.
   * - C12
     - Static drop 5.16% on VDD and 4.68% on VSS against 2% (top, second
       pass).
     - critical
     - Straps every 6.25 um on M8 and M9 and the lane supply pins written in
       pieces (1.14% and 1.88% on a copy of the second pass).
     - Top third pass, ``ir``
     - fixed: 0.92% on VDD and 1.28% on VSS from the bumps (third pass on
       run 6's views, sign-off ``ir``).
   * - C13
     - Top port register skew 77.9 ps against 62.5, clock slew 196 ps at TT
       on 131 pins behind the arbiter's gated tree.
     - major
     - Gated branches built and repaired with the tree.
     - Top third pass
     - partly fixed on run 5's views: clock nets buffered again to 80 ps,
       worst clock-pin slew 79.3 ps at SS after the tree (191.5 before).
       Third pass on run 6's views in sign-off: port register skew 91.8 ps
       (38 registers) and clock slew 114.1 ps at TT on 76 pins, worst at the
       arbiter's assembly registers. Fourth pass before its ECO: 84.4 ps on
       ``core_clk`` (16 registers), 303.4 ps on ``ring_clk`` (one ring
       register behind four long-wire repeaters), clock slew 124.3 ps at TT
       on 70 pins. The top's ECO now moves such registers to nearer clock
       nets and splits slow clock nets (``flow/dce_top/eco_skew.tcl``).
       After its second run: ``ring_clk`` port skew met, ``core_clk``
       111.8 ps (7 registers, ``u_arbiter/lane_rsp_data[59]`` early), clock
       slew 83.9 ps at TT on 21 pins. Fifth pass after its ECO (sign-off
       from commit 7aa3b45): ``core_clk`` 72.5 ps (7 registers),
       ``ring_clk`` 102.4 ps on the ring reset delay's first register
       alone, clock slew 99.9 ps at TT on 21 pins (runs/dce_top_pass5.rst).
       Open.
   * - C14
     - Removal -53.9 ps on the ring reset synchronizer in shift, 20 scan
       inputs without a port buffer, 2 pins over capacitance (top, second
       pass).
     - minor
     - Port buffers on every scan input, repair after the tree.
     - Top third pass
     - partly fixed on run 5's views: a port buffer on every scan input,
       removal in shift +4.8 ps after the tree. Third pass in sign-off:
       2 scan outputs without a port buffer, removal -19.8 ps in shift at FF
       on the core reset synchronizer, shift hold -99.3 ps on the ring reset
       delay. Fixed in the fourth pass: a port buffer on every scan output,
       the reset pins hold-timed in the flow when ``test_mode`` is free, and
       sign-off reads no removal miss, no reset path among the hold misses
       in shift and no scan port without a buffer (runs/dce_top_pass4.rst).
   * - C15
     - The top's detailed route was stopped after five passes, and its ECO
       stage cannot route a routed database.
     - major
     - Routing runs to convergence, and the top's ECO drops the signal wires
       and routes from the kept guides, as the lane's does.
     - Top third pass, ``make top-eco``
     - routing fixed: the third pass's detailed route converged to no
       violation in 99 minutes, the fourth pass's in 108. The ECO's route is
       open: on the third pass, from the incremental global route's guides,
       it stalled at about 3,700 violations after seven passes and was
       stopped. Fixed in the fourth pass: the ECO drops every signal wire,
       routes all 77,842 top nets globally (no overflow) and in detail to
       no violation in 95 minutes, and LVS and the routing check pass on the result
       (runs/dce_top_pass4.rst). The fifth pass's ECO routes the block twice
       in one session, before and after the repairs on the first route's
       extraction, each to no violation (67 and 108 minutes), and ``lvs``
       passes on the result (runs/dce_top_pass5.rst).
   * - C16
     - Flat timing has not been run on a signed-off pair of netlists.
     - major
     - The flat-timing script on the final netlists and SPEF at both
       corners and both modes.
     - ``make signoff``
     - run on the third pass with lane run 6: setup -96.4 ps and hold
       -83.2 ps at SS in func, shift hold -99.3 ps (runs/dce_top_pass3.rst).
       Fourth pass after its second ECO: setup -65.4 ps and hold -93.6 ps at
       SS in func, hold -47.2 ps in shift, the setup miss at an output
       whose budget the constraints took from the mean register arrival,
       which the flat view took over the lanes' registers too. With the
       top's own reference register (commit 50269e2) the same netlists read
       setup -29.2 ps (lane 1's reset from ``u_hub1``) and hold -74.1 ps at
       SS, hold -97.2 ps at FF, in func (runs/dce_top_pass4.rst). Fifth pass
       after its ECO: setup -107.3 ps at SS as in sign-off, hold -119.4 ps at
       SS and -94.7 ps at FF in func on lane-to-hub paths that sign-off
       reads as met (C19), hold -67.5 and -71.6 ps in shift
       (runs/dce_top_pass5.rst, Flat timing). Open until both levels meet
       timing.
   * - C17
     - A beat sent without a credit that reaches the holding register one
       cycle after its stream's dispatch goes to a lane that does not yet
       take input. The lane discards it uncounted, the top's free-buffer
       count for that lane stays one low for the residency, and a later
       credited beat is dropped, so the stream decodes wrong bytes. The
       interface guide says such a beat is dropped and counted, and that a
       beat sent with a credit always finds a free buffer.
     - major
     - The top holds back, or drops and counts, a beat for a lane that does
       not yet take input, without charging that lane's free-buffer count.
     - Top ``+test=credits``, the resume sweep (Testbenches, Drop window at
       a resume), in the bench, coverage and mutant checks
     - fixed in the RTL (commits bdaa126, a666bec and dc7e83e, RTL changes
       after the freeze): a new stream's first credits wait until its lane
       has taken the start command, and its beats are dropped and counted up
       to the cycle after the first credit leaves the port. The sweep offers
       a beat without a credit in every cycle from the resume request to the
       cycle after the first credit. On a666bec it fails at the beat sent in
       the credit's own cycle, which is passed to the lane, and on dc7e83e it
       passes, in the plain, coverage and mutant builds alike (Testbenches,
       Resume sweep on both input distributions). ``signoff run
       signoff/dce_top.toml --only lock,design,bench,coverage,mutants``
       (run ``build/so_c17``, commit 4b55327) passes its 17 bench items,
       98.06% of lines and 95.54% of branches, and 27 of 30 and 17 of 20
       mutants. The interface guide gives the drop window (commit
       fbc98ac). The fourth pass was built on a666bec and does not hold the
       last change. The fifth pass holds it and is not yet through its ECO
       and sign-off (runs/dce_top_pass5.rst).
   * - C18
     - The lane's timing views give each input scalar setup and hold
       constraints written at no input slew. The top's lane pins see 80 to
       514 ps, and a slower slew lengthens the lane's input path, so the top
       read the lane reset into lane 1 at +72.5 ps of setup through the view
       where flat timing read -29.2 ps.
     - major
     - Views that hold at any slew the top may deliver: setup constraints
       written at the cells' slew limit of 320 ps, hold constraints at no
       slew, and that limit as each input's ``max_transition``.
     - Flat timing against the top's own timing on the same netlists
     - fixed in the flow (commit b9e8d4d, flow guide, Constraints):
       ``flow/common/merge_view.py`` merges the two views. On the fourth
       pass after its second ECO the merged slow view moved the top's setup
       TNS from -5.4 to -8.7 ps and added 181 lane pins over their slew
       limit. The fifth pass was built on the old views. Its ECO reads the
       merged ones. Sign-off of that ECO (commit 7aa3b45) has no lane pin
       among its 30 slew misses, and four of its 14 setup misses are lane
       scan inputs read through the merged view (``u_lane5/scan_in[7]``
       -30.6 ps).
   * - C19
     - The lane's timing views give each output one clock-to-output arc,
       the lane's longest path to it. Hold at the top is then read against
       a launch that is too late: on the fifth pass after its ECO, flat
       timing reads hold -119.4 ps at SS on 693 hub registers fed from lane
       outputs (``u_lane6`` ``ltok_data[23]``: 350 ps inside the lane, 656
       to 704 ps in the view), where sign-off through the views reads them
       met (+184 ps on that endpoint).
     - critical
     - Hold at the lane interface judged against the lane's shortest paths:
       views for hold with each output arc shortened to the pin's shortest
       path, used by the top's hold repairs, or output pins driven straight
       from registers so that the two paths agree.
     - Flat timing against sign-off on the same netlists
     - open, found on the fifth pass after its ECO (runs/dce_top_pass5.rst,
       Flat timing). The flow now gives the top's hold repairs each lane
       output's shortest path (lane hold delays annotated in the min
       analysis, runs/dce_top_hold_views.rst). The sixth pass was built so
       (runs/dce_top_pass6.rst). After its ECO, flat timing in func reads
       hold -16.1 ps at SS and -46.7 ps at FF (TNS -3.54 ns), and sign-off
       through the views reads the same worst slacks (-16.1 ps and -46.7 ps,
       TNS -3.05 ns at FF, commit 20a2352), where the fifth pass read
       -119.4 ps flat against met. In shift, flat timing on the same layout
       reads hold +1.1 ps at SS and -27.5 ps at FF (TNS -0.81 ns), where
       sign-off reads the func figures in shift too (-16.1 ps at SS); that
       difference at SS is not explained. The endpoint-by-endpoint
       comparison at FF is not run.
   * - C20
     - ``dce_map_decoder`` keeps the low 13 bits of a context-map run
       (``map_run``), while RLEMAX up to 16 gives runs of up to 131,071
       entries. A run of 8,192 or more is shortened, so a run past the map
       can pass the map-end check and the stream decodes wrongly instead of
       ending with ``ERROR``. Found by reading the RTL.
     - major
     - The run's full width in the map-end check.
     - A lane run with RLEMAX 13 to 16 and a run past the map
     - closed in the RTL: a run with any of bits 16 to 13 set is past every
       map (lane run +test=faults, test case ``map_run_wide``, 8,193 zeros
       in a map of four entries, whose low 13 bits leave a valid stream of
       100 literals). Lane run 8 has this RTL and is signed off; the top's
       sixth pass is laid out on it and not signed off.
