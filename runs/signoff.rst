Whole sign-off runs
===================

Two whole runs of ``signoff run signoff/mesarthim_ism.toml -j 8`` on the routed design, both
modes (``func``, ``shift``) at ``SS_aged``, ``SS``, ``TT`` and ``FF``.

First run (layout of commit ``9a116bc``)
----------------------------------------

.. code-block:: text

   ERROR gatesim      12 of 13 items passed, 888 s
           error final/build: yosys exited with 1: .../layout/final.v:142126: ERROR: Cannot add cell
           `\core_clk_centre_east' because a signal with the same name was already created at .../final.v:5686
   FAIL  parasitics   0 of 4 items passed, 375 s
           fail SS_aged: 44 of 137157 loaded nets have no or partial parasitics (unrouted or open?): core_clk_centre_east, ...
   FAIL  slack        45 of 48 items passed, 378 s
           fail setup/shift/SS_aged: -3.3707 ns (at least 0), dec_rst_n to u_dec_rst_core.u_sync.stage[0]$_DFF_P_/D
   FAIL  exceptions   1 of 3 items passed, 1027 s
           fail reasons: 2 of 23 exceptions have no reason ...: set_case_analysis at constraints/mesarthim_ism.sdc:42, ...
   SIGNOFF FAIL mesarthim_ism (not signed off): 18 passed; failed: gatesim, equiv, rtl, structure, crossings,
   power, ir, parasitics, slack, exceptions, record

Diagnosis and fixes:

* The clock-tree script named each trunk buffer like the net it drives. The netlist reader
  refuses a cell and a net of one name, which stopped every check that reads the final netlist
  (equivalence, structure, crossings, gate simulation, power, drop) and left the 51 trunk nets
  and their neighbours without parasitics. Each buffer now carries ``_buf`` (``dc4633c``).
* The shift mode timed the reset synchronisers' 952 ps crossing bound against the 4 ns shift
  input delay, 3.4 ns short. The tester holds the resets inactive while it shifts, so the shift
  mode now holds them by case analysis (``dc4633c``).
* Two exception comments stood between two exceptions and counted for the one above. A blank
  line now separates each pair (``0d6c815``). The SDC had also changed during this run, so its
  exception and slack items mixed two versions; the run was not used for figures.

Second run (commit ``0d6c815``, recorded in ``signoff.csv``)
------------------------------------------------------------

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 236 s
   PASS  crossings    5 of 5 items passed, 278 s
   PASS  lvs          7 of 7 items passed, 342 s
   PASS  slack        48 of 48 items passed, 395 s
   PASS  routing      6 of 6 items passed, 678 s
   PASS  ir           2 of 2 items passed, 990 s
   PASS  gatesim      24 of 24 items passed, 1005 s
   PASS  clocks       20 of 20 items passed, 1078 s
   PASS  drc          3 of 3 items passed, 1207 s
   PASS  rtl          7 of 7 items passed, 1457 s
   SIGNOFF PASS mesarthim_ism: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, ``func``, ``SS_aged`` / ``SS`` / ``TT`` / ``FF``
     - +24.9 / +83.0 / +199.2 / +243.9 ps
   * - hold slack, worst (``FF``)
     - +17.9 ps
   * - clock latency, skew, clock slew (typical)
     - 259 ps, 31.5 ps, 24.0 ps
   * - port skew
     - 12.3 ps
   * - power on the workload, ``TT``
     - 173.9 mW, of which 141.3 mW macros (estimate: typical-only SRAM views)
   * - static IR drop
     - 1.47% (10.3 mV), limit 2.5% (estimate, for the same reason)
   * - router violations, DRC, LVS
     - 0, pass, pass
   * - mutants, coverage
     - 28 of 30 and 19 of 20; 99.0% lines, 98.7% branches
   * - utilisation after routing
     - 66.9%

What this run leaves out, as its notes say: the kit's DRC deck ran on 120 of the die's 600
windows (markers in 14 rules that stock blocks break too are not judged); ASAP7 has no LVS
deck, so the GDS's metal and vias were traced to the cells' pins; 87 of 42,095 compare points
of the RTL check (the temporal-scaling multiplier) rest on 20,000 random cycles; the SRAMs'
power, drop and timing are estimates; mode ``shift`` was not searched for crossings; the IR
drop is fed at the block's 14 M9 pin shapes per rail.

The project's own checks that sign-off does not cover are in ``placement.rst`` (floorplan and
scan targets; the starting utilization stays open), ``clock_tree.rst`` (insertion, skew,
clock wire by layer, SLVT share) and ``equivalence.rst``.

Runs at the 3:2 outline
-----------------------

Third run: ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit
``b410791``, on the layout that it rebuilt (die 281.88 by 187.92 um, 61.3% starting
utilization). The project's own checks ran first.

.. code-block:: text

   FAIL  electrical   13 of 17 items passed, 345 s
           fail slew/func/SS_aged: 27 pins over; worst max_cap254056/A 0.08937 ns (at most 0.07), ...
   FAIL  parasitics   0 of 4 items passed, 346 s
           fail SS_aged: 99 of 100822 loaded nets have no or partial parasitics (unrouted or open?):
           clknet_leaf_0_core_clk_tap_gates, ...
   ERROR power        0 of 1 items passed, 630 s
           error run: the parasitics do not fit the layout (net u_lane\[4\].u_gate.u_icg_copy1_delay2_buf not found)
   ERROR ir           0 of 1 items passed, 630 s
   figures: bench_pair_cycles=112 synth_cells=61737 die_area_um2=52971 core_area_um2=51760 cell_area_um2=13150
   wire_length_um=7.7524e+05 period_ns=0.952 setup_slack_ns=0.013777 hold_slack_ns=0.009313 ...
   SIGNOFF FAIL mesarthim_ism (not signed off): 24 passed; failed: power, ir, parasitics, electrical

   clock_report: FAIL clock transition 54.0 ps at clkbuf_1_0__f_u_lane_12___0187_/A is at most 45 ps

Everything else passed, DRC, LVS, equivalence, crossings, the bench and gate simulation among
them, and so did the project's own checks but the clock report. Setup was +13.8 ps at
``SS_aged`` and hold +9.3 ps at ``FF``.

Diagnosis and fixes:

* The clock stage named each gate's delay buffers after the gate, with the backslashes of its
  escaped name taken out. The bracket that was left made the name read as a bus bit, so
  sign-off's timer found neither the buffers nor their nets in the extraction: 99 nets had no
  parasitics, and power and drop could not run. The buffers now take a name of letters, digits
  and underscores.
* The 27 slew misses are on the scan enable tree. Its nets are constant under the modes' case
  analysis, so the flow's timer reported no limit on them and its repair passed them by, while
  sign-off checks them. The ECO rounds and ``make timing`` now report limits with the scan
  enable free, and the ECO repairs slew with it free.
* The clock report measured 54.0 ps at the first tree buffer behind a lane's clock gate copy
  (an ``ICGx1`` driving about 20 um) and 49.8 ps at the inputs of the trunk's two centre
  buffers, which the root drives over about 90 um of spine, against the 45 ps clock limit at
  ``SS_aged``. Two fixes were tried and dropped. A spine buffer halfway up stood among the window
  SRAMs, and detailed routing still had 165 violations after 13 minutes. Sizing the gates up
  until their first tree net met the aim moved the crowded lane strip's global routes into
  overflow, and setup read -211 ps on global routes. The miss stays open
  (``clocks-transition`` in ``signoff/pending``). Sign-off's own clock check passed, because it
  holds the registers' clock pins at the typical corner to 60 ps.

The run wrote its figures to ``runs/signoff.csv``; they were not kept, because the layout
changed.

Fourth run: ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit
``95350b5`` (17:02 to 17:44, 42 minutes), on the layout that it rebuilt. Its figures are in
``signoff.csv``.

.. code-block:: text

   PASS  parasitics   4 of 4 items passed, 392 s
   PASS  electrical   17 of 17 items passed, 392 s
   PASS  slack        48 of 48 items passed, 395 s
   PASS  power        4 of 4 items passed, 604 s
   PASS  ir           2 of 2 items passed, 884 s
   PASS  drc          3 of 3 items passed, 1148 s
   figures: bench_pair_cycles=112 synth_cells=61737 die_area_um2=52971 core_area_um2=51760 cell_area_um2=13150
   wire_length_um=7.752e+05 power_mw=173.33 period_ns=0.952 setup_slack_ns=0.015823 hold_slack_ns=0.009313
   timed_endpoints=57846 exceptions=13 excepted_endpoints=556 max_delays_ns=0.952
   SIGNOFF PASS mesarthim_ism: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: one of check gate clocks xcheck-netlist scan equiv handoff-timing failed

The sign-off command passed every check in both modes at all four corners. ``make signoff``
still exited with 1, because the project's clock report failed on the clock transition
(54.0 ps against 45 ps), the miss that ``signoff/pending`` lists as ``clocks-transition``. The
other own checks passed: the floorplan and scan targets (61.3% starting utilization), the stage
gates, the four-state reset check of the final netlist, the scan shift through all 16 chains,
both equivalence proofs and the comparison of the four timing models with the block. Since
commit ``6c0a7db`` the clock report prints a listed miss as open, as the stage gates do.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - worst setup path, ``SS_aged``
     - +15.8 ps, ``u_lane[9].diff_y[29]`` to ``u_lane[9].product[22]``
   * - worst hold path, ``FF``
     - +9.3 ps, scan hop ``u_consolidate.pair_info[95]`` to ``u_consolidate.pair_info[50]``
   * - cell area, die, core
     - 13,150 um2, 52,971 um2 (281.88 by 187.92 um), 51,760 um2 (278.64 by 185.76 um)
   * - hold buffers
     - 2,249
   * - power on the workload at ``TT``
     - 173.3 mW (estimate: typical-only SRAM views)
   * - static IR drop
     - 1.58% on VDD, 1.29% on VSS (estimate)
   * - DRC, LVS, router violations
     - pass, pass, 0

Every item of the sign-off command, not only the figures above, is in the run's folder
``build/signoff/whole``, which is not committed.

Release run: ``signoff run signoff/mesarthim_ism.toml --release -j 6 --out build/signoff/release``
in the same clone, checked out clean at commit ``fc33540`` (tag ``release-1.0``), on the
layout that ``make signoff`` had built from ``95350b5``; the commits between them change no
input of the layout. It ran from 17:57 to 18:22, beside a CI rehearsal.

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1441 s
           note: the deck ran on 111 of the die's 551 windows; --seed draws others
   figures: bench_pair_cycles=112 synth_cells=61737 die_area_um2=52971 core_area_um2=51760 cell_area_um2=13150
   wire_length_um=7.752e+05 power_mw=173.33 period_ns=0.952 setup_slack_ns=0.015823 hold_slack_ns=0.009313 ...
   SIGNOFF PASS mesarthim_ism: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed under the release bars, the figures matched ``signoff.csv``, and the same
three survivors of the mutant run were allowed. The project's own clock report still misses the
clock transition, and the two other rows of ``signoff/pending`` stay open, so the block is not
declared signed off.

After the clock transition fix
------------------------------

Fifth run: ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit
``4e311a2`` (20:15 to 20:58), on the layout with the repeated spine (``clock_tree.rst``). The
clock report passed at every corner, and so did every other own check but the stage gate on
routing. The sign-off command failed one check:

.. code-block:: text

   FAIL  routing      5 of 7 items passed, 957 s
           fail rules/Lef58EolKeepOut/M2: 6 in .../routing/violations.txt: inst:u_lane[8].product[37]$_DFF_P_ and u_lane[8]._1409_ at 230.528 84.618 um
           fail rules/Lef58SpacingEndOfLine/M2: 1 in .../routing/violations.txt: inst:u_lane[8].product[37]$_DFF_P_ and u_lane[8]._1409_ at 230.528 84.627 um
   SIGNOFF FAIL mesarthim_ism (not signed off): 27 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record

The router had left the same markers and said so (``DRT-9910``); ``route.rst`` gives the cause
and the fix. Setup read +3.4 ps at ``SS_aged`` and hold +8.2 ps at ``FF``.

Sixth run: ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit
``c2c1fa3`` (22:02 to 22:40, 38 minutes), on the layout that it rebuilt. Its figures are in
``signoff.csv``.

.. code-block:: text

   PASS  slack        48 of 48 items passed, 362 s
   PASS  routing      6 of 6 items passed, 535 s
   PASS  clocks       20 of 20 items passed, 766 s
   PASS  ir           2 of 2 items passed, 868 s
   PASS  drc          3 of 3 items passed, 1032 s
           note: the deck ran on 111 of the die's 551 windows; --seed draws others
   figures: bench_pair_cycles=112 synth_cells=61737 die_area_um2=52971 core_area_um2=51760 cell_area_um2=13397
   wire_length_um=8.0414e+05 power_mw=173.59 period_ns=0.952 setup_slack_ns=0.003716 hold_slack_ns=0.008191
   timed_endpoints=57846 exceptions=13 excepted_endpoints=556 max_delays_ns=0.952
   SIGNOFF PASS mesarthim_ism: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   make exit 0

The sign-off command passed every check in both modes at all four corners, and every own check
passed: the floorplan and scan targets (61.3% starting utilization), the stage gates, the clock
report at each corner (42.4 ps of clock transition, 371.6 ps of insertion and 42.2 ps of skew at
``SS_aged``), the four-state reset check of the final netlist, the scan shift through all 16
chains, both equivalence proofs (the placed netlist against the RTL with registers paired by
name in 35 s, the final netlist against the placed one in 6 s) and the comparison of the four
timing models with the block. ``signoff/pending`` is empty.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - worst setup path, ``SS_aged``
     - +3.7 ps, ``u_candgen.cand_class[18]`` to ``u_lane[9].diff_y[28]``
   * - worst hold path, ``FF``
     - +8.2 ps, ``u_consolidate.forward_above`` to ``u_consolidate.pred[67]``
   * - cell area, die, core
     - 13,397 um2, 52,971 um2 (281.88 by 187.92 um), 51,760 um2 (278.64 by 185.76 um)
   * - utilization, starting and routed
     - 61.3% and 68.8% (cells and SRAMs over the core, fill left out)
   * - hold buffers (cells named ``hold*`` in the final netlist)
     - 2,118
   * - power on the workload at ``TT``
     - 173.6 mW (estimate: typical-only SRAM views)
   * - static IR drop
     - 1.50% on VDD, 1.26% on VSS (estimate)
   * - DRC, LVS, router violations
     - pass, pass, 0

Setup slack fell from +15.8 ps to +3.7 ps against the layout of ``95350b5``: the spine's extra
stage and the moved gates changed the tree and the repairs after it, and the ECO rounds work to a 3 ps
setup margin (``flow/settings.tcl``), so the last round stopped at +3.75 ps in the flow. The
margin is thin but the flow and sign-off agree within 0.1 ps.

Release run: ``signoff run signoff/mesarthim_ism.toml --release -j 6 --out build/signoff/release``
in the same clone, checked out clean at commit ``3ae7ed9`` (tag ``release-1.0``), on the layout
that ``make signoff`` had built from ``c2c1fa3``; the commits between them change no input of
the layout. It ran from 22:43 to 23:08, beside a CI rehearsal.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1415 s
           note: the deck ran on 111 of the die's 551 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1473 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_pair_cycles=112 synth_cells=61737 die_area_um2=52971 core_area_um2=51760 cell_area_um2=13397
   wire_length_um=8.0414e+05 power_mw=173.59 period_ns=0.952 setup_slack_ns=0.003716 hold_slack_ns=0.008191 ...
   SIGNOFF PASS mesarthim_ism: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed under the release bars, and the figures matched ``signoff.csv``. The mutant
run allowed the same three survivors (``own_done``, ``upd_ended`` and ``next_has_left``), which
``runs/mutants.rst`` now proves to change nothing. The tag ``release-1.0`` moved from commit
``fc33540``, whose layout missed the clock transition, to commit ``3ae7ed9``.

CI rehearsal: ``.ci/run`` in a fresh clone of commit ``3ae7ed9`` with an empty HOME and a bare
environment, 22:42 to 23:07 (25 minutes, beside the release run). Every step passed, the mutant
proofs included (three proofs in 2 to 6 s, the three planted faults found in 5 to 202 s, the
equivalence check on ``left_valid.sed`` found in 12 s), and ``equiv-bad`` found all three changed
netlists (36, 35 and 8 s).

With a 12 ps ECO setup margin
-----------------------------

The sixth run closed setup by only +3.7 ps, because the ECO rounds stopped repairing at their
3 ps setup margin. Commit ``1c0831f`` raises that margin to 12 ps (``flow/settings.tcl``) and
changes nothing else. The stages before the ECO repeat exactly, and the rounds went as follows
in the flow's timing on sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - ECO round
     - setup at ``SS_aged``, margin 3 ps (``c2c1fa3``)
     - setup at ``SS_aged``, margin 12 ps (``1c0831f``)
   * - 1 (routed database)
     - -7.44 ps
     - -7.44 ps
   * - 2
     - -4.07 ps
     - +7.65 ps
   * - 3
     - +3.75 ps, clean
     - +11.95 ps
   * - 4
     - 
     - +12.39 ps, clean

Hold stayed at +8.16 ps at ``FF`` in every round, and no round added a hold buffer.

Seventh run: ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit
``1c0831f`` (00:09 to 00:46, 37 minutes), on the layout that it rebuilt. Its figures are in
``signoff.csv``.

.. code-block:: text

   PASS  slack        48 of 48 items passed, 288 s
   PASS  routing      6 of 6 items passed, 616 s
   PASS  ir           2 of 2 items passed, 662 s
   PASS  clocks       20 of 20 items passed, 717 s
   PASS  drc          3 of 3 items passed, 1036 s
           note: the deck ran on 111 of the die's 551 windows; --seed draws others
   figures: bench_pair_cycles=112 synth_cells=61737 die_area_um2=52971 core_area_um2=51760 cell_area_um2=13397
   wire_length_um=8.0419e+05 power_mw=173.59 period_ns=0.952 setup_slack_ns=0.01235 hold_slack_ns=0.008191
   timed_endpoints=57846 exceptions=13 excepted_endpoints=556 max_delays_ns=0.952
   SIGNOFF PASS mesarthim_ism: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   make exit 0

The sign-off command passed every check in both modes at all four corners, and every own check
passed: the floorplan and scan targets (61.3% starting utilization), the stage gates, the clock
report at each corner (42.4 ps of clock transition, 374.1 ps of insertion and 44.7 ps of skew at
``SS_aged``), the four-state reset check of the final netlist, the scan shift through all 16
chains, both equivalence proofs (the placed netlist against the RTL with registers paired by
name in 36 s, then the final netlist against the placed one) and the comparison of the four
timing models with the block. ``signoff/pending`` is empty.

.. list-table::
   :header-rows: 1

   * - figure
     - ``c2c1fa3``
     - ``1c0831f``
   * - worst setup path, ``SS_aged``
     - +3.7 ps, ``u_candgen.cand_class[18]`` to ``u_lane[9].diff_y[28]``
     - +12.4 ps, the same path
   * - worst hold path, ``FF``
     - +8.2 ps, ``u_consolidate.forward_above`` to ``u_consolidate.pred[67]`` (scan input)
     - the same
   * - cell area, die, core
     - 13,397 um2, 52,971 um2, 51,760 um2
     - 13,397 um2, 52,971 um2 (281.88 by 187.92 um), 51,760 um2 (278.64 by 185.76 um)
   * - utilization, starting and routed
     - 61.3% and 68.8%
     - 61.3% and 68.8% (cells and SRAMs over the core, fill left out)
   * - hold buffers (cells named ``hold*`` in the final netlist)
     - 2,118
     - 2,118
   * - ``core_clk`` insertion and skew at ``SS_aged`` (own clock report)
     - 371.6 ps, 42.2 ps
     - 374.1 ps, 44.7 ps
   * - power on the workload at ``TT``
     - 173.6 mW
     - 173.6 mW (estimate: typical-only SRAM views)
   * - static IR drop
     - 1.50% on VDD, 1.26% on VSS
     - 1.50% on VDD, 1.26% on VSS (estimate)
   * - DRC, LVS, router violations
     - pass, pass, 0
     - pass, pass, 0

The two extra rounds swapped 21 cells for other sizes or flavours and added one buffer, which
cost 0.1 um2 of cell area (the final DEFs of the two runs compared cell by cell). The
tree's cells are the same as in the sixth run, but the rerouting moved the wires of the leaf net
that clocks ``u_window.bc_vector[231]``, the latest sink, so insertion at ``SS_aged`` rose by
2.5 ps to 374.1 ps, 5.9 ps under the 380 ps limit.

Further DRC draws
~~~~~~~~~~~~~~~~~

Sign-off's DRC runs the deck on a fifth of the die's windows. On the layout of this run,
``signoff run signoff/mesarthim_ism.toml --only drc --seed N -j 3`` was run for seeds 1 to 4,
each with its own ``--out`` (01:00 to 01:22, four runs side by side). Each passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1215 s
   PASS  drc          3 of 3 items passed, 1247 s
   PASS  drc          3 of 3 items passed, 1236 s
   PASS  drc          3 of 3 items passed, 1281 s

Read from the positions of the clipped window files, the whole run and the four draws covered
238 different windows of the 551, so 313 windows, 57% of the die, were never checked by the
deck. Five independent draws of 111 windows, each uniform over the die, would have covered
about 370; these overlapped more.

Four more draws, seeds 5 to 8, ran on the same layout (clone of the seventh run at ``65443f6``,
on the layout that ``make signoff`` built from ``1c0831f``), each with its own ``--out``, from
02:51 to 03:13 on 23 December, four runs of three threads side by side. Each passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1264 s
   PASS  drc          3 of 3 items passed, 1272 s
   PASS  drc          3 of 3 items passed, 1288 s
   PASS  drc          3 of 3 items passed, 1284 s

The nine draws together covered 278 different windows (252, 263, 271 and 278 after each new
draw), so each new draw adds fewer than ten. The draws favour the dense windows: the lane strip
and the north edge come up in nearly every draw, while the windows that were never drawn lie
mostly over the SRAMs (189 of the 273 are more than half SRAM, 77 wholly). Outside the SRAMs'
outlines, the 273 unchecked windows hold 9,069 um2 of the die's 30,746 um2, so the deck has now
run on about 70% of the area outside the SRAMs at least once. It has not run on the whole die,
and more draws would add little.

Release run at ``65443f6``
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release run: ``signoff run signoff/mesarthim_ism.toml --release -j 6 --out build/signoff/release``
in the clone of the seventh run, checked out clean at commit ``65443f6`` (tag ``release-1.0``),
on the layout that ``make signoff`` had built from ``1c0831f``; the commit between them changes
only records and documents. It ran from 01:23 to 01:47, beside a CI rehearsal.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1213 s
   PASS  drc          3 of 3 items passed, 1350 s
   PASS  mutants      2 of 2 items passed, 1416 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_pair_cycles=112 synth_cells=61737 die_area_um2=52971 core_area_um2=51760 cell_area_um2=13397
   wire_length_um=8.0419e+05 power_mw=173.59 period_ns=0.952 setup_slack_ns=0.01235 hold_slack_ns=0.008191 ...
   SIGNOFF PASS mesarthim_ism: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed under the release bars, and the figures matched ``signoff.csv``. The mutant
run allowed the same three survivors (``own_done``, ``upd_ended`` and ``next_has_left``). The
tag ``release-1.0`` moved from commit ``3ae7ed9`` to commit ``65443f6``.

CI rehearsal: ``.ci/run`` in a fresh clone of commit ``65443f6`` with an empty HOME, 01:28 to
01:52 (24 minutes, beside the release run). Every step passed: the bench, coverage and mutants,
the flow to GDS, the own checks and each of their runs on a bad input, ``signoff --early`` on the
placed DEF, the hand-off views, both equivalence proofs (45 s against the RTL) and
``equiv-bad`` (all three changed netlists found), and the mutant proofs (three proofs in 2 to
5 s, the three planted faults found in 6 to 182 s, the equivalence check on ``left_valid.sed``
found in 12 s). A first attempt under ``env -i`` stopped at the long-life views within a
minute, because ``FLOW_HOME`` was unset there; ``.ci/run`` expects the kit's environment of the
machine that runs it.

CI rehearsal at ``9efd3d8``
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``.ci/run`` in a fresh clone of commit ``9efd3d8`` (the search of the mutant proofs by
``bmc3``) with an empty HOME, 03:23 to 03:45 on 23 December (22 minutes, beside four DRC draws
and two searches of one thread each). Every step passed as at ``65443f6``; the mutant proofs
proved the three properties in 2 to 5 s and found the four planted faults, each replayed to its
failing assertion, in 3 to 86 s (``column_moving.sed`` at step 148 in 73 s).
