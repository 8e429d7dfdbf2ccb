Design review
=============

The plan was reviewed against the statement of work before any design work, by reviewers who
had no part in it and got only the requirements and the plan. A second review of the plan
added three cases (R-16 to R-18), and a review of the lower macro arrangement for the 62%
outline added FP-1 to FP-8. That arrangement missed setup by 102 ps, and a review of the
second one, with the spine along the south edge, added FP-9 to FP-18. The release 1.1
change and its ECO plan (``eco.rst``) were given with the requirements to one more reviewer,
whose findings are ECO-1 to ECO-7. Each row gives the failing case, its severity, the fix now
in the specification, and the test or run that covers it. Bench runs are named by their
``+test=`` argument (see ``design.json``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - ``rec_tready`` low in cycles 1 to 99 and high from 100: a registered ``tready`` lets
       the output register pick its next value from the old 0, so record R0 is sent twice
     - serious
     - ``rec_tready`` is the load enable of the ``rec_`` register slice, fed by a two-entry
       skid buffer; written exception to the port rule
     - ``backpressure`` (``rec_tready`` toggling every cycle, long stalls, exactly-once
       scoreboard)
   * - DR-2
     - a vote write-back of picture A2 rewrites a configuration that arrived for A3
     - serious
     - the context memory is read and written only by the parser in stream order; each
       picture carries a snapshot; the vote history is 64 two-bit registers
     - ``contexts`` (back-to-back pictures of one channel with configuration packets
       between them, and one for a picture being scored)
   * - DR-3
     - a reset of one domain misframes the stream or leaves a bank never released
     - serious
     - each reset acts in both domains; a decoder reset cuts the picture short after its
       complete rows (status 1); the reference store resynchronises on header beats
     - ``reset_dec``, ``reset_core`` (at pair row 10, column 57)
   * - DR-4
     - ``ref_tready`` still high at the edge where every register resets, so a beat is lost
     - serious
     - handshake outputs fall before the logic behind them resets, and only on their own
       clock edge (see R-17)
     - ``reset_dec``, ``reset_core``, ``reset_sweep`` (port monitors)
   * - DR-5
     - the kit's SRAM models OR a write into the old word
     - serious
     - own overwrite models for the three macros, named under ``[[macro]]``
     - ``frame_field`` (a field picture, then a frame picture with the complemented vectors
       at the same addresses), ``workload`` (bank rotation over many rows)
   * - DR-6
     - coded-order side information can't be paired
     - serious
     - pair-order delivery is an interface contract; an out-of-order macroblock cuts the
       picture short with status 2
     - ``errors``
   * - DR-7
     - a bidirectional 16x8 field macroblock has four vectors, the word held two
     - serious
     - each plane word holds the upper and lower area vectors of the pair
     - ``frame_field``
   * - DR-8
     - the first floorplan did not fit its outline
     - serious
     - strips and bands are derived by the floorplan script from the synthesised area
     - placement run and its floorplan check
   * - DR-9
     - stage budget 100 ps too generous
     - serious
     - 720 ps between leaf clusters, 810 ps within one, LVT flops
     - placed timing at ``SS_aged``
   * - DR-10
     - thirteen lanes take as long as twelve
     - minor
     - ``LANES`` is 12 or 14
     - first synthesis record
   * - DR-11
     - the reference stream needs three beats per pair
     - minor
     - rate table and ``ref_`` format
     - ``workload`` (three beats per pair plus a header)
   * - DR-12
     - the IR basis left out the macros' own Liberty power
     - minor
     - the grid is sized for about 140 mW of macro power
     - ``ir`` check of the first whole sign-off run
   * - DR-13
     - even and odd output banks still collide on a backlog
     - minor
     - the write goes first and the read waits a cycle behind the skid buffer
     - ``backpressure``
   * - DR-14
     - gated registers miss the synchronous reset
     - minor
     - every clock-gate enable is ORed with the reset
     - four-state reset check (``make xcheck``), ``reset_dec``, ``reset_core``
   * - DR-15
     - the decision-loop assertion fails under back-pressure
     - minor
     - the loop counts unstalled cycles only
     - loop assertion in every run, ``backpressure``, ``hover``
   * - R-16
     - after a core reset the reference store drops all of the next picture's vectors,
       and every later picture is scored with the vectors of the one after it; a decoder
       reset leaves the cut picture's remaining reference rows to serve the next picture
     - serious
     - each picture's reference vectors start with a header beat that holds the picture
       number of its ``side_`` picture start; the store matches them by serial arithmetic
       and drops whichever side is behind (status 3 for a ``side_`` picture without
       references)
     - ``reset_core``, ``reset_dec`` (reference stream ahead and behind), ``queue``
   * - R-17
     - an asynchronously cleared ``side_tready`` can fall inside the set-up window of the
       decoder's own flip-flops while the decoder is not being reset
     - serious
     - resets are synchronised in assertion too; ``side_tready``, ``ref_tready`` and
       ``rec_tvalid`` are plain registers on their port clock that fall one cycle before
       the logic behind them resets
     - port monitors of ``reset_dec``, ``reset_core`` and ``reset_sweep``
   * - R-18
     - configuration packets sent after a reset and before the first picture start are
       discarded, so the picture runs with old or power-up contexts
     - serious
     - after a reset the parser drops only continuation beats of the interrupted packet,
       accepts configuration packets, and drops only macroblocks until a picture start;
       a core reset rewrites every context with the default
     - ``reset_core``, ``reset_dec`` (configuration right after each reset)
   * - FP-1
     - the lane strip under a two-high window spine (7,965 um2 of rows) must take the lanes,
       consolidation and candidate generator: 8,005 um2 after repair as on the first outline
       (100.5%)
     - serious
     - the lane region also takes the rows under the output SRAMs and the gap between the
       spine and the output SRAMs, and the formatter moves to the east strip (71% and 75%
       after repair); the plan carries a table of area by region
     - placement and trial global route of each arrangement (``runs/floorplan.rst``)
   * - FP-2
     - the context SRAM in the south-west corner faces the lane strip across 4 um: 518 of
       its 521 pins against 147 vertical tracks, with its logic above the strip
     - serious
     - the context SRAM stands on the west edge level with the spine, its pins facing
       12.75 um of the west strip where the ingest logic is
     - floorplan check (pins facing free space), ``runs/floorplan.rst``
   * - FP-3
     - the upper mouth has 10 rows between the halos, and the easternmost reference pair's
       south outlet opens onto the upper output SRAM
     - minor
     - the plan states 10 rows and puts that pair's read registers in the register strip
     - ``runs/floorplan.rst`` (placement picture)
   * - FP-4
     - the broadcast registers had two places in the plan, and the farthest lane is up to
       200 um from the farthest outlet, not 120
     - minor
     - one place (the lane strip under the spine's middle) and the distance restated
     - placed timing at ``SS_aged`` (``runs/floorplan.rst``)
   * - FP-5
     - a buffered wire costs 0.41 to 0.64 ps per um at ``SS_aged``, not 0.35, and the
       temporal candidate path from the reference band has no budget
     - minor
     - 0.5 ps per um, and that path named as the one to watch at placement
     - placed and globally routed timing at ``SS_aged`` (``runs/floorplan.rst``)
   * - FP-6
     - starting utilisation 61.2% against 62%
     - minor
     - none: the specification allows one point, and a finer height step takes 1.08 um from
       a height stack that has none to spare
     - floorplan check (starting utilisation)
   * - FP-7
     - macro origins off the 0.048 um M4 track grid put every pin of a 64x256 SRAM off track
     - minor
     - the script snaps each origin to 0.048 um in y, and the plan says so
     - floorplan check, router violations of the routed run
   * - FP-8
     - wrong figures: an outlet at x 117.2, six spine pairs, a 2 um spare, 50 um to the
       nearest macro clock pin, four tracks for the straps, pin counts with supplies
     - minor
     - figures corrected (108.8, four pairs, no spare, 88 um, up to 16 tracks, 139, 75 and
       521 signal pins)
     - the plan
   * - FP-9
     - with the spine along the south edge, the lane strip and east gap hold about 85% of
       their rows after repair by the units' cell shares, and only the west strip is named
       for the overflow
     - serious
     - the region table is taken from the placed design (70% in the lane strip and gap, 72%
       in the west strip after placement repair), and the area that repair adds is cut at
       its causes
     - ``runs/floorplan.rst`` (attempt 2), ``runs/repair_area.rst``
   * - FP-10
     - the register strip at 85% has no legal overflow, since the band's channels are
       soft-blocked
     - minor
     - the reference read registers stand at the band's south outlets, by the read pins;
       the placed register strip holds 54%
     - ``runs/floorplan.rst`` (attempt 2)
   * - FP-11
     - region areas that do not follow from the stated coordinates
     - minor
     - the table is measured on the placed design
     - ``runs/floorplan.rst`` (attempt 2)
   * - FP-12
     - 5,210 taps taken from the first outline; the channels split the rows and the tap rule
       inserts 8,877
     - minor
     - the plan takes the 8,869 taps that the layout has (61.4% at the start)
     - floorplan check (starting utilisation)
   * - FP-13
     - the westernmost and easternmost reference channels do not open into the lane strip
     - minor
     - those pairs' read registers stand in the west strip and at the top of the east strip;
       the text says so
     - the placement picture (``runs/floorplan.rst``)
   * - FP-14
     - an 88 um unbuffered trunk climb meets 45 ps only with routed M6 and M7 values, not with
       the M5 values of the estimates
     - minor
     - kept: the first outline's 97 um climb met the limit at sign-off (41.9 ps); the plan
       states the estimate's figure
     - clock report and sign-off clock slew of the routed run
   * - FP-15
     - the die (282.96 by 190.08 um) is not 3:2
     - minor
     - margins of 1.62 um at the sides and 1.08 um at top and bottom keep the die 3:2
       (281.88 by 187.92 um)
     - floorplan check (3:2 core), the sign-off command's die area
   * - FP-16
     - the one-point tolerance on 62% has no source
     - minor
     - the project's floorplan check holds 62% within one point, as the plan says
     - floorplan check
   * - FP-17
     - no pin ranges per edge: a ``side_`` pin beside the context SRAM is 35 um from any row
     - minor
     - ``side_`` pins from the context SRAM's top halo to the band's halo, ``rec_`` pins up
       to the band's halo, the rest as before
     - floorplan check (pin sides), placement picture
   * - FP-18
     - smaller figures: distances, 259 ``rec_`` registers, M7 tracks without the straps, a
       1.92 um gap
     - minor
     - corrected
     - the plan
   * - ECO-1
     - a scan detour spliced straight into a chain drives 100 to 180 um of new wire from an
       old flip-flop output: 20 fF more on the QN of ``u_lane[1].diff_y[41]`` takes its lane
       path from +108.5 to -36.3 ps with 254 ps of slew, and repair could not touch it
     - serious
     - each detour starts at a new buffer beside the hop's flip-flop and returns through a
       new buffer beside the last new flip-flop, so only new nets run the detour's length
     - ECO stage log (14 chains, two buffers each), ECO timing rounds and sign-off timing of
       the ECO layout
   * - ECO-2
     - the adder path was estimated at 350 ps of logic; the patched netlist gives 675 ps from
       ``best_cost[36]`` to ``cost_sum[27]`` at zero wire, so the margin is tens of ps once
       placed, and the mean-of-pins placement pulled ``cost_sum`` 155 um away
     - serious
     - the chosen cost is registered (``pair_cost``) and added to ``cost_sum`` one cycle
       later, which splits the path in two; the ECO synthesis bounds both paths to 400 ps;
       the adder cluster is anchored next to the cells that feed it and put into the free
       sites nearest to them
     - ``cost_in_time`` assertion in every bench run, ECO stage log, new-path slack in the
       ECO run record
   * - ECO-3
     - five of the changed registers (``rec_data[45:47]``, ``[61:62]``) sit at the east edge,
       not beside the other 26
     - minor
     - the plan gives both groups; each register's load gates are placed at the register
     - ECO stage log (load gates at their registers)
   * - ECO-4
     - 4,080 * 2 * (2^18 - 1) is 2,139,086,880, not the figure first written
     - minor
     - corrected in the interface specification
     - bench case of the largest picture
   * - ECO-5
     - matching cone nets to layout nets by 4,096 random patterns can take a near-constant net
       for another, and only the proof against ``files.synth`` at sign-off would show it
     - minor
     - nets with fewer than 64 ones or zeros are never matched, a net of the same name and
       values is preferred, and the ECO layout is proven against the patched netlist by the
       project's own equivalence check as well as by sign-off
     - ``make eco-equiv``, sign-off ``equiv``
   * - ECO-6
     - removing all fill takes out 58,989 cells that the ``[frozen]`` table and the goals do
       not mention
     - minor
     - the frozen comparison was run on the ECO layout: it leaves fill out, so the removed
       and re-inserted fill needs no exception, and only the 41 swept gates and the new
       flip-flops are listed
     - sign-off ``frozen`` of the ECO run (0 cells moved, 41 removed)
   * - ECO-7
     - the splice touches 14 feed nets and 31 flip-flop outputs, not the 28 links counted
     - minor
     - the net count of the plan is corrected
     - the ECO stage's count of touched nets

Testbench audit of release 1.2
------------------------------

Before the testbench was locked, the bench, the case generator and the reference model of
release 1.1 were read for every place where a case or a range of cycles is left out, a stream
is held back, a check is relaxed or skipped, or a run avoids a state. Each place is a row
below. A removed row names the run that now shows the case; a kept row names the RTL that
makes the state unreachable or the relaxation necessary, and the run or proof that shows
it. Runs are the release 1.2 bench's (``release_1_2/design.json``), and a planted fault or
doctored case is a line of ``tests/cases/release_1_2/faults.txt``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 12 48

   * - id
     - left out, held back or relaxed
     - disposition
     - reason, and the run or proof
   * - BA-1
     - a decoder reset never fell after a row's last beat had been accepted
     - removed
     - ``reset_dec`` falls 0 and 600 core cycles after row 5's last beat and sees both
       outcomes (5 and 6 rows). The RTL empties the FIFO at the reset (``ism_ingest``), so a
       row counts once parsed, which the specification now says; doctored case
       ``reset_dec_row_assumed_parsed``
   * - BA-2
     - core resets 100 to 103 cycles after a pair record were left out, because
       ``decision_loop`` looked back across the reset
     - removed
     - the assertion's history starts at the reset's release; ``reset_core`` resets at every
       delay from 96 to 111 cycles; planted fault ``late_predictor`` fires the assertion
   * - BA-3
     - no run decided a pair while scoring stalled
     - kept
     - unreachable: ``score_en`` falls only after a record is written (``ism_format``), and
       no record comes within two unstalled cycles before a decision. Proven by
       ``make r12-stall-proof`` with both assumptions proven on ``ism_window`` and
       ``ism_format``; ``hover`` stalls at offsets +2 and +3 of frame, field and first
       decisions and around picture records
   * - BA-4
     - the reference stream was held back, so the port's early acceptance was never seen
     - removed
     - unheld in ``workload``, ``queue``, ``reset_dec``, ``reset_sweep`` and ``reset_core``;
       the port monitor checks the specified three beats exactly; planted fault
       ``ref_one_more``
   * - BA-5
     - the reset trigger loop went on when the asked-for handshake never happened
     - removed
     - the bench fails; doctored case ``reset_dec_ref_ready``
   * - BA-6
     - ``dec_clk`` and ``core_clk`` locked at 3:2 with one phase
     - removed
     - ``dec_clk`` is 1.430 ns by default, so the phase drifts; all 12 runs also passed at
       1.416, 1.424, 1.428, 1.436 and 1.442 ns
   * - BA-7
     - the model cuts only the picture being received at a core reset
     - open
     - the model's exact-or-lost tag for earlier pictures is not written; BA-8 and BA-9 now run
       a parsed picture behind the cut one, which the bench resends
   * - BA-8, BA-9
     - ``reset_core`` held ``side_`` back before and after each cut picture
     - removed
     - ``reset_core`` passes without the fillers
   * - BA-10
     - ``reset_sweep`` paced ``side_`` before each picture start
     - removed for the core attempts
     - kept for attempt 0 and every fourth decoder attempt: their earlier picture must be
       parsed, not only accepted (BA-1)
   * - BA-11
     - the beat resumed after a reset lost its own gap
     - removed
     - the resumed beat waits its gap; every resumed beat of the cases has gap 0
   * - BA-12
     - the ``errors`` filler sweep reached 0 to 21 cycles of a 112-cycle pair
     - removed
     - 58 to 149 fillers
   * - BA-13
     - the reset-window transfer counters were only printed
     - removed
     - ``reset_dec`` and ``reset_sweep`` take a picture start, a configuration and a header
       inside a window and check that they were taken there (RV-5); doctored case
       ``window_too_wide``
   * - BA-14
     - run figures were only printed
     - removed
     - floors on spacings, drain, held-back cycles and the largest cost; doctored case
       ``floors_lost``
   * - BA-15
     - the ``rec_`` hold rule was not checked during a core reset
     - removed
     - checked in reset, only the fall of ``rec_tvalid`` allowed; planted fault
       ``rec_changed_in_reset``
   * - BA-16
     - every reset lasted 12 ``dec_clk`` cycles, released at one phase, never overlapping
     - removed
     - pulses of 8 to 12 cycles, swept release phases, and one overlapping pair in
       ``reset_sweep``
   * - BA-17
     - the first pair of a row was never timed at the ports
     - removed
     - ``workload`` holds every pair record one pair time after the one before, across rows
       and pictures; ``edges`` holds each late row's first pair to its last reference beat
       plus one measured offset (RV-2)
   * - BA-18
     - ``reset_sweep`` kept ``side_`` idle after each late picture start
     - removed
     - ``reset_sweep`` passes with the same 14 decoder-cut pictures
   * - BA-19
     - the ``edges`` row sweep hard-coded 112 cycles
     - removed
     - the sweep uses the specified pair time
   * - BA-20
     - no reference stream was longer than 1 + 3WH beats
     - removed
     - ``errors`` sends one a row and two beats longer. A design that ends the stream on
       ``ref_tlast`` instead gives the same records, which is listed as a weakness
   * - BA-21
     - the model refuses a short reference stream and a picture without a header
     - kept
     - the specification makes 1 + 3WH beats a contract; the RTL ignores ``ref_tlast`` while
       receiving (``ism_refwin``), so no outcome exists to check. Reasoning only
   * - BA-22
     - a decoder-cut picture whose start was taken just before the fall may leave no record
     - kept
     - the specification allows both outcomes under 11 ``dec_clk`` cycles; ``reset_sweep``
       gives both at every clock period run
   * - BA-23
     - no decoder reset between 9.5 and 16 ns after a start
     - kept
     - both outcomes are allowed there, and the RTL's boundary lies between 3.4 and 4.0 ns,
       inside the swept part (simulation)
   * - BA-24
     - a picture cut by a core reset may have any number of pair records from its minimum
     - kept
     - the specification loses pictures in flight; how many records leave depends on
       ``rec_tready`` (``ism_format``), and those that do are compared exactly
   * - BA-25
     - a decoder-cut picture record is checked against the pair records received
     - kept
     - the record is the sum over the scored rows, which the bench takes from the exactly
       compared pair records
   * - BA-26
     - the port monitors start at the fourth edge of a reset
     - kept
     - the specification's window; the RTL needs exactly three edges (two synchroniser
       stages), shown by property proofs on ``ism_format``, ``ism_ingest`` and ``ism_refwin``
   * - BA-27
     - beats that the model never sees around a cut
     - kept
     - they belong to a row that is never complete or a picture that is lost
   * - BA-28
     - the end of a run waits 400 cycles for a late extra record
     - kept
     - a decided record reaches ``rec_`` within 20 cycles with ``rec_tready`` high. Reasoning
       only
   * - BA-29 to BA-41
     - gaps and back-pressure segments that create a state: ``reset_core``'s first reset
       (now a pace on one picture only), ``queue``'s lagging DMA, late headers and lagging
       decoder, ``hover``'s and ``backpressure``'s segments, ``errors``' delayed first row,
       ``edges``' late rows
     - kept
     - each creates the state its case is about, as the runs' printed figures show;
       ``reset_dec``'s random reference gap and ``queue``'s pace 20 were removed with BA-4

Review of the bench for release 1.2
-----------------------------------

One more reviewer, who had no part in the bench, got only the interface specification and
the release 1.1 bench, and looked for behaviour that the specification states and no run
checks, or that a run checks against the model where the specification leaves it open.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RV-1
     - a core reset 100 to 103 cycles after a pair record, while the next pair is decided,
       is left out of the sweep
     - serious
     - the decision-loop assertion's history starts at the reset's release (BA-2)
     - ``reset_core`` (delays 96 to 111)
   * - RV-2
     - a design whose rows start 14 cycles late, or that is built with 11 lanes (144 cycles
       a pair), passes, because the pair time is read from the RTL and checked only within
       a row
     - serious
     - the specification gives 14 lanes and 112 cycles; the bench takes the pair time from
       it, holds every ``workload`` pair record one pair time after the one before and the
       mean within 134, and each late row of ``edges`` to its reference beat
     - ``workload``, ``edges``; planted faults ``row_start_late``, ``lanes_11``,
       ``odd_row_start_late``
   * - RV-3
     - an output buffer of 64 records, or one that idles between reads, passes
     - serious
     - the specification gives 126 waiting records and one record a cycle while they drain;
       ``hover`` empties a full buffer in one run of ``rec_tready`` high
     - ``hover``; planted faults ``output_buffer_64``, ``output_buffer_late_stall``,
       ``output_read_idle``
   * - RV-4
     - a last vote kept through a core reset, rewritten on every status, or cleared by a
       decoder reset passes unless a picture lands between its thresholds by chance
     - serious
     - the pictures after a core reset, a decoder reset and a status 2 picture are placed
       between their thresholds, and the generator checks the vote through the model
     - ``reset_core``, ``reset_dec``, ``errors``; planted faults ``vote_kept_by_core_reset``,
       ``vote_written_on_every_status``, ``vote_cleared_by_decoder_reset``
   * - RV-5
     - a picture start, configuration or header taken inside a reset window is never sent,
       so a design that keeps one passes
     - serious
     - the specification says such beats are always discarded; ``reset_dec`` takes a picture
       start and a configuration, ``reset_sweep`` a header, inside the window, and the bench
       checks that they were taken there
     - ``reset_dec``, ``reset_sweep``; planted faults ``side_window_beat_kept``,
       ``ref_window_header_kept``, doctored case ``window_too_wide``
