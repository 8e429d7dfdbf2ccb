Release 1.1 ECO runs
====================

Release 1.1 adds the picture cost to the picture record as a functional ECO on the routed
release 1.0 layout (``doc/eco.rst``). The release 1.0 layout was rebuilt first: ``make final
THREADS=8`` on commit ``7aadc5c`` wrote a ``final.def`` that is the same file, byte for byte,
as the one of the release 1.0 sign-off run in a fresh clone of ``1c0831f``.

Tries 1 to 8 were run in this working tree at commits up to ``12376f3``, tries 9 to 12 at
``6eb86be`` to ``280b501``, try 13 at ``b94c8ea`` with uncommitted scripts, and try 14 at
``603e357`` to ``c9732cd``. The kept layout is that of try 14: it comes from ``make signoff
THREADS=14 SIGNOFF_ARGS=--record`` in a fresh clone of ``c9732cd`` on a new machine, which
built every stage from the committed files, release 1.0 included, in 73 minutes. Its ECO
timing rounds gave the same figures, round by round, as the working tree's and as a second
build at 8 threads (``make eco-final eco-gate eco-check eco-scan eco-clocks THREADS=8`` in a
separate checkout of ``c9732cd``, all passing). The layout of try 12, the kept one before, is
described below under its own headings.

Attempts
--------

The ECO stage took many attempts to reach timing. Each was judged on placement parasitics or on
the first extraction of its routed result. Setup is at ``SS_aged``. A few of the later
attempts were restarted while an earlier driver script still ran in the background, so their
round figures were not kept; the table gives only figures read from a run's own output.

.. list-table::
   :header-rows: 1
   :widths: 4 38 22 36

   * - try
     - change
     - result
     - cause and next step
   * - 1
     - one-stage sum (``cost_sum + best_cost[1] + best_cost[2]``), each new cell at the mean
       of its pins, the detailed placer to legalize, no repair before routing
     - -1,518.6 ps extracted, 1,742 slew or capacitance misses
     - half-drive gates drove long wires (an ``FAx1`` output 494 ps of slew) in the crowded
       area near the formatter
   * - 2
     - cluster at the cells that feed it, repair on placement parasitics before routing
     - -570.9 ps on placement parasitics
     - repair resized 8,198 cells and added 1,411 buffers, and the adder path stayed over
       the clock; stopped
   * - 3
     - the sum split in two cycles (``pair_cost``, then ``cost_sum``, after the review), start
       nets through a buffer at their driver, start cells and nets held in repair
     - -1,074.8 ps extracted
     - the adders were ripple chains of single-drive gates; slew repair put a buffer after
       every stage
   * - 4
     - full adder, half adder and majority cells barred in the ECO synthesis, copied gates one
       size up
     - -736.0 ps on placement parasitics
     - the sum was a ripple chain of about 30 gates, and ``cost_sum[0]`` drove 28 fF (357 ps
       of slew) out to the far load gates
   * - 5
     - a 400 ps synthesis bound on the paths into ``pair_cost`` and ``cost_sum``, far groups
       of loads on a buffer beside the driver
     - +22.8 ps on placement parasitics, +12.3 ps extracted, -152.6 ps after one round
     - slew repair strung hold buffers (``HB1xp67``) between the cluster's own cells
   * - 6
     - no far buffer inside the cluster, delay cells and the slow flavour kept out of slew
       and setup repair, new drivers sized up before slew repair
     - +12.6 ps extracted, then +7.5 ps with 615 misses after one round
     - 87 clock transition misses at the new flops, 25 um from their leaf buffers, and
       start nets over the limit where their new buffer stood far from the driver
   * - 7
     - the free-site search fixed (it had kept one row segment for each height, so the
       detailed placer had legalized overlapping cells up to 50 um away), the cluster
       anchored in the nearest 30 um square with room for it
     - +10.1 ps extracted, +9.7 ps with 36 misses after two rounds
     - 35 clock transition misses (up to 7.6 ps) where three new flops shared a leaf
   * - 8
     - each new flop beside a leaf buffer (10 um at most, two to a leaf), start nets tapped
       after a start buffer where they have one or beside one of their pins, setup repair
       by sizing alone
     - +8.5 ps setup, +8.1 ps hold, 101 slew misses after five rounds
     - sign-off failed on three counts: the remaining misses lie on start nets whose new
       buffer found no free site near the net, the router rerouted 6,615 nets, and
       ``equiv`` left 83 registers of ``u_candgen`` undecided
   * - 9
     - the patched RTL synthesized with the operators of a repeat of the release 1.0
       synthesis (whose netlist equalled the layout's), without the adder cell bar
     - 359 of 364 operators kept; ``equiv`` of that netlist against the try 8 layout
       proven in 38 s
     - the multipliers now have the layout's structure
   * - 10
     - buffers on start nets tried by size (``BUFx4f``, ``BUFx2``, then an ``INVx2`` or
       ``INVx1`` with a twin), each within 3 um of a pin of its net
     - 3 of 133 found no site within 3 um, 33 became inverter pairs
     - most free gaps in the crowded rows are three to five sites wide
   * - 11
     - the router in a scratch session with every other wire held as special wiring
     - the ECO stage stopped with 55 pins without a way in (``DRT-0073``); freeing every
       routed net with M2 over a new cell freed 4,664 nets; freeing all nets over pins with
       fewer than two free tracks left 969 freed nets and 26 violations; freeing only the
       tracks with the fewest nets, and the M2 over new flip-flops and full adders, freed
       466 nets and routed 1,628 with no violation
     - a timing round stopped again on three pins that the track count missed, and the
       held wires, drawn as special boxes, broke rules among themselves (up to 5,614
       reports), which freed up to 1,328 held nets. The splice also kept the old wiring
       of freed nets; it was found on reading the script and mended before any sign-off
   * - 12
     - cells named by the router's warnings freed before a restart, reports among held
       nets alone set apart, held tracks around a violation between routed nets freed,
       start nets that miss a limit freed for repair, eight timing rounds
     - working tree, with the ECO stage of try 11: +11.3 ps setup, +8.1 ps hold, no slew
       miss, 2,719 nets rerouted, ``frozen``, ``equiv``, ``electrical``, ``slack`` and
       ``clocks`` pass
     - kept; rebuilt from a clean checkout below
   * - 13a
     - each held trunk segment widened by its rule's extra spacing (32 nm on M6 and M7) in the
       scratch routing session, trunk nets never freed, in every route of the ECO
     - ECO stage +11.58 ps extracted; the clock path to the latest sink,
       ``u_window.bc_vector[231]``, arrives at 877.8 ps as in release 1.0 (887.9 ps in try
       12); the rounds then gave -52.1, -137.9, -269.8, -383.2, -449.4 and -451.9 ps
     - slew repair in each round put new buffers up to 25 um off the nets that it repaired,
       and the next round repaired the longer wires again; stopped after round 7
   * - 13b
     - 13a, with setup repair at a higher price of area (it had stopped on RSZ-9933)
     - -64.5 ps after round 1, -303.1 ps after round 2
     - the same; stopped
   * - 13c
     - 13a, with slew buffering in the first round only and without ``BUFx2`` and ``BUFx3``
     - -21.0, -16.8, -8.3, -11.0, -10.5, -10.6 and -10.6 ps; 49 slew misses left; the own clock
       report at ``SS_aged`` on its final layout gave 374.1 ps of insertion (pass)
     - sizing cannot mend misses whose drivers have no larger size (``AOI21x1``,
       ``OAI22x1``), which drive far buffers that the ECO stage had placed up to 30 um off
   * - 13d, 13e
     - 13a with ``BUFx2`` and ``BUFx3`` barred in every round, then slew repair restricted to
       the nets that still miss a limit
     - both -418.8 ps after round 2; 13e then -670.3 and -985.3 ps
     - the round 2 repair put four buffers on one net of the worst path, two of them 20 to
       25 um outside its bounding box; stopped
   * - 13f
     - 13c, with setup repair sizing no cell down
     - -26.6, -20.8 and -21.4 ps, then no change; 90 slew misses left
     - stopped
   * - 13g
     - 13f, with each far buffer of the ECO stage placed within 3 um of the straight way from
       its driver to its loads, nearest the driver (172 of 228; 56 at the nearest gap)
     - ECO stage +6.42 ps; -117.2 ps after round 1, then +11.69, +11.65 and +11.64 ps; 80 to
       112 slew misses left
     - setup met, slew not; stopped after round 7
   * - 13h
     - 13g, with one ``BUFx6f`` inserted by hand on each net that sizing left over a limit,
       halfway to its missing loads
     - -88.1, +5.0, -50.0, -68.6 and -73.4 ps; 50 slew misses left
     - stopped
   * - 13i
     - 13g with the timing rounds of try 12
     - +8.76, -48.9, -99.5, -175.5, -203.7 and -195.9 ps
     - stopped; none of tries 13a to 13i was committed
   * - 13j
     - on the try 12 layout, after the rounds: the routed nets nearer a trunk segment than its
       rule's spacing freed and routed again, with routing blockages on the tracks beside the
       trunk
     - 154 nets near the trunk (78 near ``core_clk_centre_east`` and ``core_clk_tap_gates``
       alone); 2,611 to 4,263 router violations in the first pass, and freeing the held nets
       in them rerouted 5,915 to 8,989 nets against the goal of 3,000
     - the tracks beside the trunk carry the ECO's wiring in the crowded rows around the
       trunk (the router reported more nets than tracks there); dropped
   * - 14a
     - the rounds of try 12 (round 9 changed nothing: one miss left, the clock transition of
       45.3 ps); then the nets nearer a trunk net than its rule's spacing, but for the 13 that
       lay so in release 1.0 with the same wire, freed (143) and routed again with the trunk
       widened as in 13a, a pin freeing held wires only where no track was left
     - 2,488 router violations on routed nets in the first pass; freeing the held nets in them
       rerouted 5,944 more nets
     - ASAP7's M6 and M7 ask 72 nm of spacing from a wire wider than 32 nm, so the widened
       trunk kept two tracks free on each side, not one; stopped
   * - 14b
     - 14a without any guard on the trunk
     - 2,211 router violations in the first pass, the router reporting more nets than tracks
       at a few places around ``core_clk_centre_east``
     - the global router, which does not count the held wires, sent the long cleared nets
       into the same few gcells
   * - 14c
     - 14b, each cleared or freed net routed within the gcells of its old wire
     - no violation in the first pass
     - the corridors of the old wires hold the nets
   * - 14d, 14e
     - 14c with the widened trunk of 14a, then with guard bars of the trunk's own net on its
       neighbour tracks in place of the widening
     - 2,266 and 2,209 router violations on routed nets in the first pass (reports among held
       nets alone fell from 1,010 to 91 with the bars)
     - a corridor of one gcell has no room for a net that must leave its track
   * - 14f
     - 14e, with the corridors widened by two gcells on every side
     - no violation; the round after it: setup +12.47 ps, hold +8.11 ps, 12 slew misses, no
       net left nearer the trunk than its rule's spacing but the 12 start nets
     - taken into the flow (``flow/eco_clear.tcl``, ``flow/eco_route.tcl``)
   * - 14g
     - the committed flow of ``c9732cd``: the clearance after round 9, which changed nothing,
       then rounds with the guard bars in every route
     - round 10 +12.47 ps and 12 slew misses, round 11 +12.28 ps and 3, round 12 clean
       (+12.28 ps setup, +8.11 ps hold); 2,818 nets rerouted; own clock report at
       ``SS_aged``: 374.8 ps insertion, 44.4 ps skew, 42.9 ps clock transition (pass)
     - kept; rebuilt from a clean checkout below

Try 13 ran in this working tree and in a second checkout at ``b94c8ea`` with the changed
scripts uncommitted, at 14 threads. It shows that keeping the trunk's spacing in the scratch
session restores the release 1.0 insertion delay, and that the timing rounds, as they stand,
do not converge once the new wires keep away from the trunk: slew repair places its buffers
where the crowded rows have room, up to 25 um off the net, and each round lengthens the paths
that the round before repaired. The kept layout stayed the one of try 12.

Try 14 ran in this working tree at 14 threads, on a machine where every build was made anew
from the committed files: ``make final`` at ``603e357`` rebuilt release 1.0, and ``make
eco-timing`` repeated the ECO stage and rounds 1 to 9 of try 12 figure for figure. Tries 14a to
14f ran by hand on round 8's layout; 14g is the committed flow. Instead of guarding the trunk in
every route, which try 13 showed to unsettle the rounds, the rounds run as in try 12, and the
clearance stage comes once a round is clean or changes nothing; only the rounds after it route
with the guard.

Kept layout
-----------

The ECO stage is that of try 12: it copied 460 gates and added 51 registers, 133 buffers on
start nets (33 of them inverter pairs), the scan buffers and 228 buffers for far groups of
loads (943 cells), swept 41 gates and touched 1,163 nets. The router held every other wire,
freed 466 routed nets so that new pins had a way in, and routed 1,628 nets with no violation.
Rounds 1 to 8 are those of try 12. Round 9 changed nothing, with one miss left, the clock
transition at ``clkbuf_leaf_3_core_clk_tap_gates/A``, so the clearance stage came in its
place: 155 nets lay nearer a trunk net than its rule's spacing, 12 of them start nets with
their release 1.0 wire, which stayed; the other 143 (42 beside ``core_clk_centre_east``, 33
beside ``core_clk_tap_gates``) were routed again in the corridors of their old wires, with 73
held nets freed over pins and no violation. Rounds 10 and 11 repaired what the new wires
missed, routed with the guard bars, and round 12 was clean. ``runs/routed_1_1.png`` shows the
kept layout, drawn from its final DEF by ``flow/picture.tcl`` and ``scripts/shrink_picture.py``
as ``make picture-routed`` draws release 1.0.

.. list-table:: Timing rounds of the kept layout (flow timing on sign-off's extraction, ``SS_aged`` setup, worst hold)
   :header-rows: 1

   * - timed layout
     - setup
     - hold
     - slew or capacitance misses
   * - ECO stage
     - +10.01 ps
     - +7.85 ps
     - 1,224
   * - after round 1
     - +10.38 ps
     - +7.88 ps
     - 144
   * - after round 2
     - +5.07 ps
     - +7.89 ps
     - 37
   * - after rounds 3 and 4
     - -20.27 and -19.53 ps
     - +7.89 ps
     - 36 and 27
   * - after rounds 5, 6 and 7
     - +11.55, +11.40 and +11.38 ps
     - +8.08 ps
     - 37, 6 and 2
   * - after round 8 (round 9 changed nothing)
     - +11.38 ps
     - +8.09 ps
     - 1 (the clock transition)
   * - after the clearance
     - +12.47 ps
     - +8.11 ps
     - 12
   * - after round 10
     - +12.28 ps
     - +8.11 ps
     - 3
   * - after round 11 (round 12 clean, kept)
     - +12.28 ps
     - +8.11 ps
     - 0
   * - final layout (sign-off)
     - +12.24 ps
     - +8.13 ps
     - 0

Rounds 3 and 4 lost setup on a path that their repair then mended; the rounds do not undo a
round that loses slack, which is listed as a weakness.

New paths on the kept final layout, timed at ``SS_aged`` in one session on the final SPEF
(``func`` mode, the flow's timing; the worst path of the whole design is +12.24 ps at
sign-off): into the 20 ``pair_cost`` registers +53.9 ps of setup and +117.6 ps of hold, into
the 31 ``cost_sum`` registers +78.8 and +138.4 ps, and into ``rec_data[62:32]``, which the
picture record loads from ``cost_sum``, +18.9 ps of setup at ``rec_data[33]``. From there the
bits take the formatter's existing paths to ``rec_tdata``, which the ECO did not change.

.. list-table:: Frozen comparison with the release 1.0 layout (sign-off ``frozen`` and ``goals``)
   :header-rows: 1

   * - figure
     - ECO layout
     - goal
   * - cells moved
     - 0
     - 0
   * - cells resized
     - 0
     - 
   * - cells added
     - 1,656 (51 flip-flops, 1,605 other cells)
     - at most 2,000
   * - cells removed (the swept gates)
     - 41
     - at most 60
   * - nets rerouted
     - 2,818
     - at most 3,000 (the first plan's 2,000 is not met)

Clock
-----

Own clock report (``make eco-clocks``) before (release 1.0 layout) and after the ECO:

.. list-table::
   :header-rows: 1

   * - corner
     - insertion before
     - insertion after
     - skew before
     - skew after
     - transition after
   * - ``SS_aged``
     - 374.1 ps
     - 374.8 ps (limit 380)
     - 44.7 ps
     - 44.4 ps
     - 42.9 ps (limit 45; 42.4 ps before)
   * - ``SS``
     - 351.8 ps
     - 352.4 ps
     - 41.4 ps
     - 41.2 ps
     - 42.3 ps
   * - ``TT``
     - 275.3 ps
     - 275.8 ps
     - 28.5 ps
     - 28.3 ps
     - 36.2 ps
   * - ``FF``
     - 235.5 ps
     - 235.9 ps
     - 23.7 ps
     - 23.8 ps
     - 34.5 ps

Every clock target is met at every corner. The latest sink at ``SS_aged`` is now
``u_window.bc_vector[13]`` at 374.8 ps (``u_window.bc_vector[231]`` at 374.1 ps before). The 51
new flip-flops hang on 27 leaves (``build/release_1_1/eco_patch/clock_leaves.txt``). No tree
cell was added, moved or resized, and the trunk's wiring is unchanged (sign-off ``frozen``,
``clock_tree``); trunk wire below M6 stays 41.9 um in all. After the clearance, no net lies
nearer a trunk net than its rule's spacing but the 12 that did so in release 1.0.

Own checks
----------

All were run by ``make signoff`` in the fresh clone of ``c9732cd``, on the kept layout, and all
pass.

* Floorplan and scan targets on the ECO's final DEF (``make eco-check``): the 14 ``core_clk``
  chains hold 776 or 777 flops and the two ``dec_clk`` chains 1,094.
* Stage gates (``make eco-gate``): the ECO stage and the rounds have no router violation, the
  final layout no unrouted net; setup, hold and limits pass in both modes at every corner on
  the flow's timing of the final layout (``func``: +12.28 ps setup at ``SS_aged``, +8.11 ps
  hold at ``FF``).
* Clock reports at every corner (``make eco-clocks``): pass (above).
* Four-state reset check of the patched RTL and of the ECO's final netlist (``make
  eco-xcheck``): both pass.
* Scan shift through all 16 chains of the ECO netlist (``make eco-scan``): passes, 13,065 scan
  flops.
* Equivalence (``make eco-equiv``): the patched netlist equals the patched RTL (13 s), and the
  ECO's final netlist equals the patched netlist (6 s).
* Hand-off views and their timing models against the block (``make eco-handoff``): the
  abstract and Liberty checks pass, and every model agrees with the block, the largest
  difference being +5.24 ps at ``SS_aged``, +5.25 at ``SS``, +3.29 at ``TT`` and +2.36 at
  ``FF`` (``rec_tready`` hold, pessimistic).
* Bench on two planted cost faults (``make eco-bench-bad``): not part of ``make signoff``; run
  at ``12376f3``, both fail as they must; the bench and RTL patches have not changed since,
  and CI runs it.

Sign-off
--------

Excerpt of ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` in the fresh clone of ``c9732cd``
(73 minutes in all, the whole sign-off 18 of them):

.. code-block:: text

   eco_clear: 12 nets as close in the start layout, with its wire, left as they are
   eco_clear: 143 nets closer to the trunk than its rule's spacing, their wires taken off
   eco_route: 68 held nets under a non-default rule, 2394 guard bars along their shapes
   eco_route: 216 nets routed in the gcells of their old wires
   eco_route: 0 router violations
   eco_timing: round 12, setup 12.277 ps, hold 8.108 ps, 0 slew or capacitance misses, 0 router violations
   clock_report: PASS insertion delay 374.8 ps is at most 380 ps
   clock_report: PASS skew 44.4 ps is at most 60 ps
   clock_report: PASS clock transition 42.9 ps at u_candgen.own[26]$_DFFE_PP_/CLK is at most 45 ps
   SCAN PASS 16 chains, 13065 flops
   equiv_layout: PASS, final.odb equals synth.v, 6 s
   PASS  grid         7 of 7 items passed, 74 s
   PASS  electrical   17 of 17 items passed, 240 s
   PASS  slack        48 of 48 items passed, 259 s
   PASS  equiv        6 of 6 items passed, 263 s
   PASS  frozen       7 of 7 items passed, 332 s
   PASS  lvs          7 of 7 items passed, 439 s
   PASS  routing      6 of 6 items passed, 531 s
   PASS  clocks       20 of 20 items passed, 745 s
   PASS  ir           2 of 2 items passed, 818 s
   PASS  drc          3 of 3 items passed, 864 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: bench_pair_cycles=112 synth_cells=62360 die_area_um2=52971 core_area_um2=51760 cell_area_um2=13587
   wire_length_um=8.5208e+05 power_mw=173.85 period_ns=0.952 setup_slack_ns=0.012237 hold_slack_ns=0.008132
   SIGNOFF PASS mesarthim_ism_1_1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The clone lay outside the folder that holds the project's lock, so ``lock`` had nothing to
compare there (N/A); ``signoff lock`` in this working tree gives ``LOCK PASS``. The recorded
figures are in ``runs/signoff.csv``.

Release run
-----------

``signoff run signoff/mesarthim_ism_1_1.toml --release`` in the same clone, updated to
``fca90fe`` (which changes only records and documents after ``c9732cd``, so the layout, netlist
and views are those of the run above), with the project's lock in reach, in 19 minutes:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  grid         7 of 7 items passed, 77 s
   PASS  equiv        6 of 6 items passed, 239 s
   PASS  electrical   17 of 17 items passed, 252 s
   PASS  slack        48 of 48 items passed, 262 s
   PASS  frozen       7 of 7 items passed, 336 s
   PASS  lvs          7 of 7 items passed, 430 s
   PASS  routing      6 of 6 items passed, 582 s
   PASS  ir           2 of 2 items passed, 706 s
   PASS  clocks       20 of 20 items passed, 755 s
   PASS  drc          3 of 3 items passed, 857 s
   PASS  rtl          7 of 7 items passed, 1115 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_pair_cycles=112 synth_cells=62360 die_area_um2=52971 core_area_um2=51760 cell_area_um2=13587
   wire_length_um=8.5208e+05 power_mw=173.85 period_ns=0.952 setup_slack_ns=0.012237 hold_slack_ns=0.008132
   SIGNOFF PASS mesarthim_ism_1_1: 30 passed; not applicable: antenna, rebuilt, levels, faults

``fca90fe`` is tagged ``release-1.1``. The recorded figures matched ``runs/signoff.csv``
(``record`` 16 of 16).

Layout of try 12
----------------

The ECO stage copied 460 gates and added 51 registers, 133 buffers on start nets (33 of them
inverter pairs), the scan buffers and 228 buffers for far groups of loads (943 cells), swept
41 gates and touched 1,163 nets. Every buffer on a start net but three stands within 3 um of a
pin of its net. The router held every other wire, freed 466 routed nets so that new pins had a
way in, and routed 1,628 nets with no violation. Eight timing rounds followed, each routed the
same way with no violation left.

.. list-table:: Timing rounds of the kept layout (``SS_aged`` setup, worst hold)
   :header-rows: 1

   * - stage
     - setup
     - hold
     - slew or capacitance misses
   * - ECO stage, extracted
     - +10.01 ps
     - +7.85 ps
     - 1,224
   * - after round 1
     - +10.38 ps
     - +7.88 ps
     - 144
   * - after round 2
     - +5.07 ps
     - +7.89 ps
     - 37
   * - after rounds 3 and 4
     - -20.3 and -19.5 ps
     - +7.89 ps
     - 36 and 27
   * - after round 5
     - +11.55 ps
     - +8.08 ps
     - 37
   * - after rounds 6 and 7
     - +11.40 ps
     - +8.09 ps
     - 6 and 2
   * - final layout (sign-off)
     - +11.35 ps
     - +8.11 ps
     - 0

Rounds 3 and 4 lost setup on a path that their repair then mended; the rounds do not undo a
round that loses slack, which is listed as a weakness.

.. list-table:: Frozen comparison with the release 1.0 layout (sign-off ``frozen`` and ``goals``)
   :header-rows: 1

   * - figure
     - ECO layout
     - goal
   * - cells moved
     - 0
     - 0
   * - cells resized
     - 0
     - 
   * - cells added
     - 1,647
     - at most 2,000
   * - cells removed (the swept gates)
     - 41
     - at most 60
   * - nets rerouted
     - 2,719
     - at most 3,000 (the first plan's 2,000 is not met)

Clock of the try 12 layout
--------------------------

Own clock report (``make eco-clocks``) before (release 1.0 layout) and after the ECO:

.. list-table::
   :header-rows: 1

   * - corner
     - insertion before
     - insertion after
     - skew before
     - skew after
     - transition after
   * - ``SS_aged``
     - 374.1 ps
     - **383.7 ps** (limit 380)
     - 44.7 ps
     - 52.6 ps
     - **45.3 ps** (limit 45)
   * - ``SS``
     - 351.8 ps
     - 361.0 ps
     - 41.4 ps
     - 49.1 ps
     - 44.5 ps
   * - ``TT``
     - 275.3 ps
     - 283.0 ps
     - 28.5 ps
     - 34.8 ps
     - 37.7 ps
   * - ``FF``
     - 235.5 ps
     - 242.6 ps
     - 23.7 ps
     - 27.7 ps
     - 36.0 ps

The own clock report fails at ``SS_aged``: insertion is 383.7 ps at
``u_window.bc_vector[231]``, the same latest sink as in release 1.0, and the transition at
``clkbuf_leaf_3_core_clk_tap_gates/A`` is 45.3 ps. Sign-off's ``clocks`` check passes, since it
measures the clock differently (329.7 ps latency, 31.9 ps slew). The trunk net
``core_clk_tap_gates`` keeps every wire it had, but its extracted capacitance rose from 21.0 to
25.6 fF: routed nets that the held-wire router freed for pin access, and new nets, now run
beside it (the largest single gain is 1.8 fF from ``net262242``). The try 8 layout, routed
without held wires, kept insertion at 377.7 ps. Try 13 kept freed and new nets a track away
from the trunk in the scratch routing session: insertion came back to 374.1 ps, but the timing
rounds then did not converge (above).

The 51 new flip-flops hang on 27 leaves (``build/release_1_1/eco_patch/clock_leaves.txt``). No
tree cell was added, moved or resized, and the trunk's wiring is unchanged.

Own checks on the try 12 layout
-------------------------------

All were run by ``make signoff`` in the clean clone, on the kept layout.

* Floorplan and scan targets on the ECO's final DEF (``make eco-check``): all pass, the 14
  ``core_clk`` chains hold 776 or 777 flops and the two ``dec_clk`` chains 1,094.
* Stage gates (``make eco-gate``): the ECO stage and the eight rounds have no router
  violation, and the final layout no unrouted net. Setup, hold and limits pass in both modes
  at every corner on the flow's own timing of the final layout.
* Clock reports at every corner (``make eco-clocks``): **fail** at ``SS_aged`` (insertion and
  transition, above); pass at the other corners.
* Four-state reset check of the patched RTL and of the ECO's final netlist (``make
  eco-xcheck``): both pass.
* Scan shift through all 16 chains of the ECO netlist (``make eco-scan``): passes, 13,065 scan
  flops.
* Equivalence (``make eco-equiv``): the patched netlist equals the patched RTL (14 s), and the
  ECO's final netlist equals the patched netlist (6 s).
* Hand-off views and their timing models against the block (``make eco-handoff``): the
  abstract and Liberty checks pass, and every model agrees with the block, the largest
  difference being +5.30 ps at ``SS_aged``, +5.23 at ``SS``, +3.32 at ``TT`` and +2.38 at
  ``FF`` (``rec_tready`` hold, pessimistic). Each corner's view is written in a session of
  its own.
* Bench on two planted cost faults (``make eco-bench-bad``): run at ``12376f3``, both fail as
  they must; the bench and RTL patches have not changed since.

Sign-off of the try 12 layout
-----------------------------

Excerpt of ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` in the fresh clone of ``d2979c8``
(own checks first, then the whole sign-off, 14 minutes):

.. code-block:: text

   clock_report: FAIL insertion delay 383.7 ps is at most 380 ps
   clock_report: FAIL clock transition 45.3 ps at clkbuf_leaf_3_core_clk_tap_gates/A is at most 45 ps
   equiv_layout: PASS, final.odb equals synth.v, 6 s
   SCAN PASS 16 chains, 13065 flops
   FAIL  grid         6 of 7 items passed, 59 s
           fail pins: 116900 supply pins are on no net of their kind (global_connect ties cells
           that were added late): FILLER_0_1279/VDD, FILLER_0_1279/VSS, ... and 116895 more
   PASS  equiv        6 of 6 items passed, 168 s
   PASS  electrical   17 of 17 items passed, 179 s
   PASS  slack        48 of 48 items passed, 194 s
   PASS  frozen       7 of 7 items passed, 228 s
           note: placement: frozen.except allows 41 changes
           note: clock_tree: frozen.except allows 51 changes
   PASS  routing      6 of 6 items passed, 514 s
   PASS  clocks       20 of 20 items passed, 575 s
   PASS  drc          3 of 3 items passed, 656 s
   PASS  lvs          7 of 7 items passed, 304 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: bench_pair_cycles=112 synth_cells=62360 die_area_um2=52971 cell_area_um2=13587
   power_mw=173.87 setup_slack_ns=0.011347 hold_slack_ns=0.00811
   SIGNOFF FAIL mesarthim_ism_1_1 (not signed off): 28 passed; failed: grid; not applicable:
   antenna, rebuilt, levels, faults, record

The fill that ``flow/final.tcl`` places stayed off the supply nets. The ECO's databases are
read from the spliced DEF (``flow/eco_load.tcl``), which carries no rules for
``global_connect``, so the final stage's ``global_connect`` tied nothing. The cells of the DEF
itself are on their nets. ``flow/eco_load.tcl`` now sets the rules of the power grid again
and connects the supplies.

With that change, ``make eco-final THREADS=14`` in this working tree (the ECO stage kept from
the earlier build, since the change touches no rule of its routing) gave the same timing rounds,
and ``signoff run signoff/mesarthim_ism_1_1.toml --only grid,frozen,ir`` on its layout passed
all three (``grid`` 7 of 7). The whole sign-off and the own checks were not run again on that
layout, and the own clock report still failed as above, so release 1.1 was not released then.

Clean-checkout run after the supply fix
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff THREADS=14 SIGNOFF_ARGS=--record`` in the same clone, updated to ``b94c8ea``
(whose only flow change since ``d2979c8`` is the supply rules of ``flow/eco_load.tcl``), redid
the ECO stage, the eight timing rounds (the same setup and miss counts as above, round by
round), the final stage, the own checks and the whole sign-off, in 50 minutes. The recorded
figures equal those of the ``d2979c8`` run, so ``runs/signoff.csv`` did not change. Excerpt:

.. code-block:: text

   clock_report: FAIL insertion delay 383.7 ps is at most 380 ps
   clock_report: FAIL clock transition 45.3 ps at clkbuf_leaf_3_core_clk_tap_gates/A is at most 45 ps
   PASS  grid         7 of 7 items passed, 70 s
   PASS  equiv        6 of 6 items passed, 195 s
   PASS  electrical   17 of 17 items passed, 204 s
   PASS  slack        48 of 48 items passed, 219 s
   PASS  frozen       7 of 7 items passed, 280 s
   PASS  lvs          7 of 7 items passed, 377 s
   PASS  drc          3 of 3 items passed, 706 s
   figures: bench_pair_cycles=112 synth_cells=62360 die_area_um2=52971 cell_area_um2=13587
   power_mw=173.87 setup_slack_ns=0.011347 hold_slack_ns=0.00811
   SIGNOFF PASS mesarthim_ism_1_1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   make: *** [Makefile:394: signoff] Error 1

The sign-off command passes on the ECO configuration, ``[frozen]`` included. ``make signoff``
still fails, because one own check, the clock report at ``SS_aged``, fails as before; the other
own checks (floorplan and scan targets, stage gates, four-state checks, scan shift, both
equivalence proofs, hand-off views and timing models) pass. No release run of 1.1 was made
on that layout, since the release needs every own check to pass; the release run above is of
the kept layout of try 14.
