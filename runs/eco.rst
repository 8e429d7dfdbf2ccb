Release 1.1 ECO runs
====================

Release 1.1 adds the picture cost to the picture record as a functional ECO on the routed
release 1.0 layout (``doc/eco.rst``). The release 1.0 layout was rebuilt first: ``make final
THREADS=8`` on commit ``7aadc5c`` wrote a ``final.def`` that is the same file, byte for byte,
as the one of the release 1.0 sign-off run in a fresh clone of ``1c0831f``.

The layout figures below come from the ECO stage and timing rounds of commit ``12376f3``, run
in this working tree on that rebuilt layout (``build/release_1_1``), and the sign-off figures
from ``signoff run signoff/mesarthim_ism_1_1.toml -j 8 --record`` on the same layout. No
``make signoff`` from a clean checkout and no release run were made of release 1.1.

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
     - +8.5 ps setup, +8.1 ps hold, 101 slew misses after five rounds (kept)
     - the remaining misses lie on start nets whose new buffer found no free site near the
       net (see below)

Kept layout
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - setup
     - hold
     - slew or capacitance misses
     - router violations
   * - ECO stage, extracted
     - +11.51 ps
     - +8.08 ps
     - 1,181
     - 0
   * - after timing round 1
     - +8.71 ps
     - +8.08 ps
     - 168
     - 0
   * - after round 2
     - +8.54 ps
     - +8.07 ps
     - 108
     - 0
   * - after rounds 3 and 4
     - +8.54 ps
     - +8.07 ps
     - 101
     - 0

The ECO stage copied 564 gates and added 51 registers, 136 buffers on start nets, 28 scan
buffers and 240 buffers for far groups of loads (1,028 cells), swept 41 gates and touched
1,244 nets. Of its 136 buffers on start nets, 54 found a free site within 3 um of a pin of
their net, and the rest lie up to 21 um away, because the rows around ``best_cost`` and
``rec_data`` have no free site. The start nets that reach those buffers carry up to 20 um more
wire on a single-drive flip-flop output, which takes them to 105 ps of slew. The timing rounds
hold every start cell and net, so they cannot repair them.

.. list-table:: Frozen comparison with the release 1.0 layout (sign-off ``frozen``)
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
     - 1,527
     - at most 2,000
   * - cells removed (the swept gates)
     - 41
     - at most 60
   * - nets rerouted
     - 6,615
     - at most 2,000 (missed)

The router rerouted about 5,000 neighbouring nets of the 1,244 touched ones in the crowded
lane strip, which takes the nets rerouted over the plan's goal.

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
     - 377.7 ps
     - 44.7 ps
     - 47.3 ps
     - 44.3 ps
   * - ``SS``
     - 351.8 ps
     - 355.3 ps
     - 41.4 ps
     - 44.0 ps
     - 43.5 ps
   * - ``TT``
     - 275.3 ps
     - 278.0 ps
     - 28.5 ps
     - 30.4 ps
     - 36.9 ps
   * - ``FF``
     - 235.5 ps
     - 237.8 ps
     - 23.7 ps
     - 24.4 ps
     - 34.6 ps

The 51 new flip-flops hang on 27 leaves (``build/release_1_1/eco_patch/clock_leaves.txt``).
The trunk's wire is unchanged on every layer (1,360.3 um, 41.9 um below M6), and no tree cell
was added, moved or resized. The latest sink is still ``u_window.bc_vector[231]`` at
``SS_aged``, 3.6 ps later than before.

Own checks
----------

* Floorplan and scan targets on the ECO's final DEF (``make eco-check``): all pass, the 14
  ``core_clk`` chains hold 776 or 777 flops and the two ``dec_clk`` chains 1,094. The check
  crashed on this first routed DEF in its routing-layer part, which had only run on placed
  DEFs before; it now reads the routes from the DEF text, and a copy of the DEF with one
  signal segment moved to M8 fails it (``no signal wire on M8 or M9 (1 segments)``).
* Equivalence of the patched RTL's netlist with the patched RTL (``tools/equiv.sh``): passes
  in 15 s.
* Stage gates (``make eco-gate``): the ECO stage and rounds have no router violation and the
  final layout no unrouted net; setup and hold pass in both modes at every corner, and the
  flow's own timing counts the same slew misses as sign-off (101 at ``SS_aged``, 97 at
  ``SS``), which ``signoff/pending`` lists.
* Clock reports at every corner (``make eco-clocks``): all pass, figures above.
* Scan shift through all 16 chains of the ECO netlist (``make eco-scan``): passes, 13,065 scan
  flops on the chains that ``tests/cases/scan/chains_1_1.txt`` lists.
* Bench on two planted cost faults (``make eco-bench-bad``): both fail with ``BENCH FAIL record
  mismatch ... in: picture cost``, as they must.
* Hand-off views and their timing models against the block (``make eco-handoff``): every model
  agrees, largest difference +5.25 ps (``rec_tready`` hold, pessimistic).
* Routed picture of the ECO layout: ``runs/routed_1_1.png`` (``make picture-routed`` on the ECO build).
* Not run: the four-state reset check (``make eco-xcheck``) and the proof of the ECO layout
  against the patched netlist (``make eco-equiv-layout``).

Sign-off
--------

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 240 s
           note: placement: frozen.except allows 41 changes
           note: clock_tree: frozen.except allows 51 changes
   FAIL  electrical   13 of 17 items passed, 308 s
           fail slew/func/SS_aged: 101 pins over; worst eco_tap_102/A 0.1026 ns (at most 0.07)
   PASS  slack        48 of 48 items passed, 322 s
   ERROR equiv        5 of 6 items passed, 881 s
           error registers: 83 of 13096 registers' next states are undecided:
           u_candgen.u_rescale_cand.g_temporal.part_high_x[10], ... and 78 more
   FAIL  goals        5 of 6 items passed, 0 s
           fail nets_rerouted: 6615 (at most 2000)
   figures: bench_pair_cycles=112 cell_area_um2=13578 power_mw=173.81 setup_slack_ns=0.008506
   hold_slack_ns=0.008101
   SIGNOFF FAIL mesarthim_ism_1_1 (not signed off): 26 passed; failed: equiv, electrical, goals;
   not applicable: antenna, rebuilt, levels, faults, record

The undecided registers lie in ``u_candgen``, which the ECO does not change. The ECO synthesis
bars the full adder, half adder and majority cells in every unit, so the multipliers of
``files.synth`` are built differently from the layout's, and the proof cannot pair them. The
next step is to bar those cells, and bound the paths, in the synthesis of ``ism_consolidate``
alone, so that ``files.synth`` keeps release 1.0's structure everywhere else.
