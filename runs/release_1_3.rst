Release 1.3: two RTL mends, the aged corner's early side and scan_en timed
==========================================================================

Release 1.3 mends two RTL bugs, gives the early side of the ``SS_aged`` corner the kit's SS
delays, times ``scan_en`` in mode ``shift``, and proves the released layout's final netlist
equal to its RTL in CI. All of it goes into one new layout, an ECO on the release 1.2 layout
(the release 1.1 final layout). The sources are patches on release 1.2 in ``release_1_3/``;
``make r13-source`` applies them in ``build/release_1_3``. Figures below come from the runs
that each paragraph names.

Reference bank left full after a cut picture
--------------------------------------------

A picture cut short before its reference header is compared ends its scoring as soon as the
header has been compared, without rows. When the last beat of its last row was taken in the
same cycle, the receive state returned to ``R_HEADER`` (``last_beat_of_picture`` wins over
``done_current``), the next header matched one cycle later and cleared the guard of finished
pictures, and the row's commit left stage b of the write pipeline unguarded. The bank stayed
full with a tag that no ``ref_pic_done`` names again, and the next picture stopped at its
second row.

The mend marks a beat taken in the cycle in which its picture ends (``a_ended``, carried as
``b_ended``), and the mark keeps its commit from tagging a bank. A beat taken earlier is
guarded as before: its picture's end sets the guard at least one cycle before any header can
clear it. A picture never ends before its header is compared, because status 3 takes
precedence over a cut, so no beat of an ended picture is taken later than that cycle.

``errors`` now carries the reported cases and sweeps of them (run on the release 1.3 bench):

.. list-table::
   :header-rows: 1

   * - case
     - release 1.2 RTL
     - release 1.3 RTL
   * - 1x1 picture cut by a missing continuation, header 4,000 cycles late
     - hang, at 14 and 12 lanes
     - pass
   * - the same cut by a decoder reset, header 8,000 cycles late
     - hang
     - pass
   * - 1x2 picture cut by a macroblock out of order, last beat 16 to 28 cycles after the
       header
     - hang at 22 cycles only
     - pass
   * - 2x2 picture cut after a row, last beat swept over the end of scoring
     - hang at 123 (14 lanes) and 139 (12 lanes)
     - pass
   * - 40 random cut pictures, each cut in one of four ways
     - 9 of 40 hang when run alone
     - pass

The reported placement of the 1x2 case (beats at 1, 2, 5, 6, 7 and 9 cycles) did not hang in
this bench, whose port timing differs from the report's by a few cycles, so the sweep finds
the cycle. Every run has a hang check now: no transfer on any port for 30,000 core cycles
(12,000 in the new cases) while records are due fails the run with its own text.

Parsed packets lost at a decoder reset
--------------------------------------

A picture start that waited in ``P_PUSH`` for room in the picture queue had been parsed, but
``active`` is set only at the push, and the decoder reset returned the parser to ``P_IDLE``
without ending it, so its picture had no record. A configuration packet that waited in
``P_CFG`` for the context memory's rewrite after a core reset was lost the same way.

The mend keeps the parser in ``P_PUSH`` or ``P_CFG`` through a decoder reset alone
(``hold_parsed``). The picture is then pushed when the queue has room and cut short at once
with status 1 and no rows (``push_cut``, ``cut_end``), and the configuration is written. A
core reset still clears both, as the specification says. ``contexts`` now runs the reported
cases (a 36x1 picture and two 2x1 pictures fill the queue, a held 3x1 picture start, the
decoder reset about 1,090 ``dec_clk`` cycles later, and the same with the third picture only
a picture start), a held start of width 0, which keeps status 4, and a configuration packet
held by the context rewrite at three delays. On the release 1.2 RTL the first fails with "no
picture record for picture 703 of channel 11, which a decoder reset cut short" and the last
with a record mismatch; the release 1.3 RTL passes both, at 14 and 12 lanes.

The bench keeps 12 runs, the sign-off command's limit: the new cases are parts of ``errors``
and ``contexts``. The reference model needed no change. ``make r13-bench-bad`` puts the
release 1.2 behaviour of each mend back as a planted fault (``refwin_commit_after_end``,
``ingest_waiting_lost``, ``ingest_config_lost``), and each fails its run with its text; the
25 faults of release 1.2 are also caught by the release 1.3 bench. Two of the new faults and
two of release 1.2 are the sign-off configuration's ``[[fault]]`` entries.

Early side of the aged corner
-----------------------------

``scripts/derive_views.tcl`` scales every cell delay of the kit's SS views by 1.07, and both
sides of ``SS_aged`` read them, so with the 0.95 early derate the early cell delays were 1.07 x
0.95 of SS. The release 1.3 constraints add an early cell derate of 0.95 / 1.07 on the
standard cells at ``SS_aged`` (``constraints/mesarthim_ism_1_3.sdc``), which sign-off's
``sdc`` check accepts. The layout stages read the kit's SS views as the corner's early
libraries instead and keep 0.95 (``flow/views_1_3.tcl``). On the release 1.0 layout:

.. list-table::
   :header-rows: 1

   * - setup at ``SS_aged``, func
     - before
     - after
   * - sign-off (``--only timing``)
     - +12.4 ps
     - +4.4 ps
   * - layout stage, split views
     - 
     - +4.19 ps

On the release 1.2 layout the layout stage reads +2.53 ps. ``flow/swap_1_3.tcl`` changes the
threshold voltage of 7 cells on the late paths (``repair_timing -sequence vt_swap
-match_cell_footprint``, every clock tree cell, register, clock gate and SRAM held), which
takes it to +5.24 ps with no cell moved and no wire touched, before the ECO.

``scan_en`` in shift
--------------------

Mode ``shift`` held ``scan_en`` at 1 by case analysis, so its 4.0 ns budget was never timed.
The release 1.3 constraints leave it free in that mode. On the release 1.0 layout it reaches
13,076 endpoints (scan flops and clock gates) with hold +76.6 ps at ``FF`` and setup over 5
ns; every timing check of sign-off passes in both modes.

The ECO
-------

The ECO reuses the release 1.1 machinery with three changes. The first run took the cones'
leaves from the release 1.1 synthesized netlist, whose net names are not the layout's: the
new parser cone read ``u_ingest._04038_``, which is a ``core_clk`` gate there but the sum of the
side FIFO's fill count on ``dec_clk`` in the layout, and the first timing round found a path
364 ps late across the clocks. ``scripts/eco_cones_1_3.py`` therefore reads the start layout's
own netlist. The second run matched two gate nets to layout nets by their values on random
patterns, and the proof of the final netlist found ``pic_end_status`` and ``pic_end_rows``
different; a third, with patterns biased to sparse and dense values, still matched one net
wrongly (``ref_full``, found by the proof of the ECO stage's netlist). The script now copies
every gate of a cone down to register and macro outputs and ports, whose values are equal in
both netlists by construction. The ECO stage (``flow/eco_patch_1_3.tcl``) names its cells so
that they do not collide with release 1.1's, and sweeps each dead net once, since several
changed registers share an old input net.

The kept run (dev build, then the clean-checkout run below, which repeats it at ``THREADS=8``):

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - threshold swaps
     - 7 cells, setup at ``SS_aged`` +2.53 to +5.24 ps on the layout stage's timing
   * - cones
     - 64 register inputs changed, 4 registers added, 573 cells copied onto 304 layout nets
   * - ECO stage
     - 304 start nets tapped, 203 dead gates swept, 106 buffers for far loads, the 4 flops
       in chains 0 to 3 (777, 778, 778, 778 flops), 1,426 nets routed with every other wire
       held, 0 router violations; its netlist proven equal to the release 1.3 netlist
   * - timing rounds
     - setup +2.78, +2.66, +2.66, +2.66, +2.66 ps, then the trunk clearance (16 nets) and
       +5.17 ps, hold +8.11 ps throughout; round 6 clean
   * - own timing of the final layout
     - setup +5.50 ps at ``SS_aged`` (func), hold +8.11 ps at ``FF``, no limit miss, both
       modes at four corners

Sign-off of the release 1.3 layout
----------------------------------

A whole run of ``signoff run signoff/mesarthim_ism_1_3.toml`` on the dev build (2,830 s),
before the clean-checkout run, passed every check but ``record``, which needs the rows that
the clean-checkout run writes:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - setup slack at ``SS_aged``, func
     - +12.24 ps (aged early side)
     - +5.66 ps
   * - hold slack, worst corner (``FF``)
     - +8.13 ps
     - +8.13 ps
   * - setup slack in ``shift``
     - (``scan_en`` held)
     - +574.4 ps at ``SS_aged``
   * - timed endpoints
     - 58,050
     - 71,197 (``scan_en`` to the scan flops and clock gates)
   * - frozen: cells added, removed, resized, moved; nets rerouted
     - 
     - 1,073, 203, 7, 0; 1,976
   * - cell area
     - 13,587 um2
     - 13,696 um2
   * - power on the workload at ``TT``
     - 173.85 mW
     - 173.88 mW (estimate)
   * - cells after synthesis
     - 62,360
     - 62,568
   * - clock insertion at ``SS_aged`` (own report), skew
     - 374.8 ps
     - 374.8 ps, 43.8 ps

The own checks on that build passed: both equivalence proofs (35 s and 12 s), the stage
gates in both modes at four corners, the floorplan and scan targets, the scan shift through
16 chains (13,069 flops), the four-state reset check of RTL and final netlist, the clock
reports, the swept-gate check and its failing form, the stall proofs, the planted faults, and
the hand-off views with their timing models, after one mend of the hand-off check.

That check first failed at ``SS_aged`` on the earliest clock insertion (block 266.94 ps, model
278.86 ps). It times the block's clock tree without derates by setting the design's derates
to 1.0, and the new early derate on the aged standard cells is set per library cell, so it
stayed: the block counted 0.95 of the kit's SS delays and the model, from the kit's SS views,
counts them whole, as its ``SS`` model does (278.86 ps). The block side now takes 1 / 1.07 on
those cells' early delays when the models come from the kit's SS views. Every model then
agrees with the block; the largest differences are +5.33, +5.25, +3.29 and +2.36 ps (the
hold of ``rec_tready``, pessimistic for the chip) at ``SS_aged``, ``SS``, ``TT`` and ``FF``.

Clean-checkout run
------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran in a fresh clone of ``9d7c9eb`` with an
empty build folder (05:25 UTC). The run was interrupted twice and taken on in the same clone:
once when a process of the dev build's stopped ECO run was killed by name and took the
clone's release 1.1 round with it, and once to take the ECO's cone fixes, since make reads
its recipes when it starts. ``make signoff`` was last started at ``84af823`` (06:59), with the
release 1.0 layout and the release 1.1 ECO stage already built; their inputs are the same in
every commit from ``9d7c9eb`` on, which change only release 1.3 files. The clone was brought
to ``6be7d4f`` while the own checks ran, after the hand-off step had started. That run
rebuilt the release 1.1 timing rounds and final layout and every release 1.3 stage, and took
9,365 s. Its own checks printed::

    equiv: PASS, synth.v equals the RTL, 21 s
    equiv_layout: PASS, final.odb equals synth.v, 8 s
    scanshift: PASS in 2 s
    xcheck: PASS                     (RTL and final netlist)
    clock_report: every target met   (SS_aged, SS, TT, FF)
    bench_faults: PASS the bench failed on each of the 25 planted faults and doctored cases
    bench_faults: PASS the bench failed on each of the 3 planted faults and doctored cases
    STALL PROOFS PASS
    check_swept: PASS the except list holds exactly the swept gates
    check_handoff_timing: SS_aged largest difference +13.07 ps (core_clk insertion_min ...)

and the sign-off command's verdict was::

    PASS  frozen       7 of 7 items passed
    PASS  goals        6 of 6 items passed
    PASS  faults       4 of 4 items passed, 210 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mesarthim_ism_1_3: 30 passed; not applicable: antenna, rebuilt, levels, record

with setup +5.66 ps at ``SS_aged``, hold +8.13 ps, cell area 13,696 um2, power 173.88 mW and
71,197 timed endpoints, the figures of the dev build. ``make`` exited 2 on one own check:
``r13-handoff`` ran with the hand-off check of ``84af823``, which failed at ``SS_aged`` on the
earliest clock insertion, as on the dev build, before the check was mended in ``6be7d4f``.

``make r13-handoff`` run again in the same clone at ``63b3ca1`` (the check of ``6be7d4f``)
passed at every corner::

    check_handoff_timing: SS_aged largest difference +5.33 ps (rec_tready hold core_clk at rec_tready)
    check_handoff_timing: the SS_aged model agrees with the block
    check_handoff_timing: the SS model agrees with the block
    check_handoff_timing: the TT model agrees with the block
    check_handoff_timing: the FF model agrees with the block

CI for release 1.3 was not rehearsed. By the stage times of these runs it takes about two
hours, past the aim of 30 minutes and within the 180 that it may take.

Release run
-----------

``signoff run signoff/mesarthim_ism_1_3.toml --release`` at commit ``63b3ca1``, in the same
clone after the record commit (2,980 s), gave::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mesarthim_ism_1_3: 31 passed; not applicable: antenna, rebuilt, levels

with ``lock``, ``frozen``, ``goals`` and ``faults`` among the 31. Commit ``63b3ca1`` is tagged
``release-1.3``; the commits after it change only records.
