Release 1.1 ECO plan
====================

Release 1.1 adds the picture cost to bits ``[62:32]`` of the picture record, as the interface
specification gives it under Records. The change is made as a functional ECO on the routed and
signed-off database of release 1.0. The closure of 1.0 is kept: no start cell moves, the pins,
outline and clock trunk stay, and only the changed logic is placed and routed.

The change
----------

``ism_consolidate`` gets three new registers. On each scored pair (``decide_valid``)
``pair_cost`` takes ``best_cost[1] + best_cost[2]`` for a field decision or ``2 *
best_cost[0]`` for a frame decision, and ``pair_cost_valid`` is set. In the next unstalled
cycle the 31-bit ``cost_sum`` adds ``pair_cost``. ``cost_sum`` is cleared by the core reset and
by each picture record, which loads it into ``rec_data[62:32]``. Pair records already use those
bits for the top-field winner. All three registers step under ``score_en``, as ``pair_count``
does.

The sum runs one cycle behind the decisions, so that each of the two additions has a cycle of
its own. The picture record comes at least two unstalled cycles after the picture's last
decision: ``pic_wait`` reaches 0 with that decision, ``vote_step`` follows in the next cycle,
and the record in the one after. The last ``pair_cost`` is therefore added before the record
is formed. An assertion (``cost_in_time``) checks in every bench run that no pair cost is
added in the cycle of a picture record. A pair decided in the cycle of the picture end is
counted, because ``pic_wait`` takes the decision into account.

Nothing else changes. The formatter and the output SRAMs already carry all 256 bits of every
record, so the new bits travel to ``rec_tdata[62:32]`` on the existing paths.

The RTL change is ``eco/rtl.patch``, and ``eco/model.patch`` and ``eco/tb.patch`` change the
reference model and the testbench. ``make eco-source`` applies them to a copy of the sources in
``build/release_1_1/``, where the patched model writes the test cases. The committed sources,
constraints and flow stay those of release 1.0.

Cones that change
-----------------

The patched RTL is synthesized alone (``build/release_1_1/synth/synth.v``, the ECO's
``files.synth``) with a copy of the release 1.0 script that can keep the way an earlier run
built its operators. The release 1.0 synthesis is first run again, and it writes the same
netlist as the one the layout was made from, together with a record of how it built each
adder, multiplier and compare. The patched RTL is then built with those operators wherever
they are unchanged (359 of its 364 operators), so that its multipliers and adders outside the
new logic have the structure of the release 1.0 layout. An earlier run without that record,
and with the full adder and majority cells barred, built the candidate scaler's multipliers
differently, and sign-off's equivalence check could not decide 83 of their registers against
the layout. ``constraints/mesarthim_ism_1_1_synth.sdc`` bounds the paths into ``pair_cost``
and ``cost_sum`` to 400 ps for synthesis only. Synthesis sizes for wires of no length, and
with the release 1.0 constraints it built ripple adders of weak cells that missed the clock by
about 600 ps once placed. The layout and sign-off time these paths against the clock alone.

``scripts/eco_cones.py`` then compares the new netlist with the release 1.0 netlist. It
simulates both on 4,096 random patterns, with the same values on every register output, port
and macro output of the same name, and takes a register as changed when the values at its
data input differ. The synthesis of the whole design gives other gates and names to
unchanged logic, so the comparison is by function and not by structure. A net of a new cone
whose values equal those of a net in the layout is taken from the layout, a net of the same
name first. Nets with fewer than 64 ones or zeros are never matched, since their values say
too little. The equivalence proofs of the ECO layout settle every match that the patterns
suggest.

.. list-table:: Cone extraction of the ECO run
   :header-rows: 1

   * - item
     - count
   * - registers added (``cost_sum[30:0]``, ``pair_cost[18:0]``, ``pair_cost_valid``)
     - 51
   * - registers whose data input changed (``rec_data[62:32]``)
     - 31
   * - gates copied from the new netlist
     - 460
   * - cone inputs taken from nets of the layout
     - 144
   * - outputs, macro inputs or removed registers that changed
     - 0

The old gates that fed ``rec_data[62:32]`` lose their loads and are swept, together with any
gate that then drives nothing (41 in the ECO run).

Placement
---------

The fill cells are removed, every start cell is fixed, and the copied gates take the next
full-drive size of their function, because the half-drive gates of the netlist missed the
slew limit on placed wires. Each start net that feeds the new logic does so through a new
buffer beside one of its pins, so that it gains only a short stub and keeps its timing. The
buffer takes the first free site within 3 um of the net's driver or of one of its loads. The
rows around ``best_cost`` and ``rec_data`` are full, and their free gaps are mostly three to
five sites wide, so a buffer that finds no room tries the next smaller buffer and then an
inverter, whose twin beside it restores the polarity. With a single buffer size, 82 of 136
buffers stood up to 21 um from their nets, and the single-drive flops that drive those nets
missed the slew limit on the extra wire. The new logic
falls into two groups. The adders and the new registers form a cluster anchored at the mean
position of the cells that feed it, which is next to ``best_cost`` at about (210, 54) um at
the east end of the lane strip. The load gates of each changed register are anchored at that
register. ``rec_data[62:32]`` lies in two groups, 26 registers at about (130, 100) um beside
the formatter's write stage and five at the east edge (x 272 to 275 um).

Each group spreads around its anchor by the mean of its own pins, and every new cell is then
put into the free site nearest to its point, the cells nearest their anchor first. The
detailed placer, which pushed a cluster that started at one point up to 43 um apart, only
legalizes the result. Loads of a new net that lie more than 25 um from its driver hang, in
groups of one 40 um square, on a new buffer beside the driver. The long wires to the changed
registers and the scan detours therefore never load the adders' own nets. The fill is
inserted again by the release 1.0 final stage.

Scan
----

The new registers are placed as ``SDFHx1`` scan flip-flops, as the layout flow swaps every
register. The 14 ``core_clk`` chains hold 773 or 774 flops (10,826 in all). With 51 more, 13
chains end at 777 flops and one at 776, so the chains stay within one flop of each other:
``tests/cases/scan/chains_1_1.txt`` lists the lengths, and chain 0 takes three new flops and
every other chain four or three. Each chain is opened at its hop nearest to the free new
flops and passes through its share of them in order of position. A new buffer beside the
hop's flop feeds the first new flop, and another beside the last new flop returns the chain,
so that only new nets run the length of a detour. The scan enable of each new flop comes from
the scan enable net of its nearest scanned neighbour. ``make eco-scan`` shifts through every
chain of the ECO netlist.

Clock
-----

``ism_consolidate`` runs on ``core_clk`` without a clock gate, so a new flip-flop may hang on
any leaf of the tree that has no clock gate between it and the pin (325 leaves). Each new
flip-flop is placed within 10 um of a leaf buffer and connected to that buffer's net, at most
two to a leaf. No buffer of the tree is added, moved or resized, and the trunk is not touched.
With three sinks a leaf and the flip-flops in the adder cluster, 25 um from their buffers, the
leaves reached 52 ps of clock transition at the new flip-flops against the 45 ps limit. A leaf
that takes two sinks this close moves its arrival by a picosecond or two, so release 1.0's
insertion of 374.1 ps at ``SS_aged`` stays under 380 ps. The clock report gives the insertion
and skew before and after the ECO at every corner, and ``clock_leaves.txt`` in the ECO stage's
folder names the leaf of each new flip-flop.

Timing of the new paths
-----------------------

At ``SS_aged`` a stage has 952 - 30 - 85 - 20 = about 817 ps after the uncertainty, the scan
flop's clock-to-output and its setup. The patched netlist gives 354 ps from ``best_cost`` to
``pair_cost`` and about 350 ps through the 31-bit addition into ``cost_sum``, at zero wire.
``cost_sum`` to ``rec_data[62:32]`` passes one mux and the buffered wire of 80 to 150 um, at
about 0.5 ps per um, so about 150 ps. The release 1.0 setup slack of +12.35 ps lies on lane
paths that the ECO does not touch, and the start nets gain only a buffer's pin. The ECO timing
rounds time the whole design on sign-off's extraction.

Routing and timing rounds
-------------------------

The router runs on its own after each step, with every other wire held
(``flow/eco_route.tcl``). The step takes the wires off every net whose pins changed and writes
the layout and the list of new or changed cells. A scratch session reads that DEF, turns each
routed net into a special net with the same shapes, so that the router can neither move nor
reroute it, and routes the nets without wires. ``scripts/eco_splice.py`` then copies their new
wiring into the step's DEF and leaves every other line as it was, and ``flow/eco_load.tcl``
makes the database of the result. When the router ran in the ECO session itself, it rerouted
about 5,000 neighbours of the touched nets in the lane strip to make way.

Held metal can leave a pin no way in. Before routing, a pin of a net to route that has fewer
than two free M2 tracks over it gets the tracks with the fewest routed nets on them freed, and
the routed nets over new cells with metal of their own on M2 (the new scan flops and full
adders) are routed again too. Where the router still finds a pin without a way in, it stops
and names the cells in its log, and the held nets on the tracks over those cells are freed
before it starts again. A held net that the router reports in a violation after routing is
freed and routed again, up to three times.

The ECO timing rounds (``flow/eco_timing.tcl``) repair slew, capacitance, setup and hold on
sign-off's extraction and route again, until a round is clean. Every start cell and start net
is held, so repair only sizes and buffers new cells and nets and moves nothing that was there,
and repair leaves the clock tree alone (``-skip_last_gasp``). The rounds aim at 5 ps of setup
slack and the release 1.0 hold margin of 5 ps. The layout is fixed, so they keep only the
measured gap to sign-off (1.4 ps of setup and 0.3 ps of hold on the release 1.0 layout) with
some room, not the 12 ps that the release 1.0 rounds keep against changes upstream. Fill, the
GDS merge and the final extraction follow with the release 1.0 final stage.

Clearance of the clock trunk
----------------------------

The clock trunk's nets on M6 and M7 carry a non-default rule of twice the layer's spacing. A held
net is a special net, and a special net keeps no such rule, so the rounds' router put freed and
new wires on the tracks next to the trunk, and the added coupling made the clock late
(``runs/eco.rst``, tries 12 and 13). Once a round is clean, or changes nothing (at the latest in
place of round 10), ``flow/eco_clear.tcl`` takes the wires off every net with a shape on M6 or
M7 closer to a trunk net than the rule's spacing. Nets that lay as close in the release 1.0
layout, and still have the wire they had there, stay as they are: they are part of the layout
that the ECO keeps. The router then routes the cleared nets again, and so every net of the
later rounds, with two changes in its scratch session:

- Each held trunk shape gets a guard bar of its own net along each long side, from the layer's
  spacing out to the rule's, so that no other wire can lie on the trunk's neighbour tracks. A
  trunk shape widened by that spacing instead would have asked 72 nm of spacing from its
  neighbours (ASAP7's rule for wires wider than 32 nm on M6 and M7) and kept two tracks free.
- Each cleared net, and each held net freed for a pin or a violation, is routed within two
  gcells of its old wire: its old wire's shapes, snapped to the gcell grid and widened by two
  gcells, replace its global route. The global router does not count the held wires, and sent
  the long cleared nets into a few gcells beside the trunk that had fewer tracks than nets.

The round after the clearance times the cleared layout, and the rounds go on until one is clean
or changes nothing.

Rebuild
-------

``make eco-final`` rebuilds the release 1.0 layout with the unchanged flow, applies the patches,
synthesizes the patched RTL, and runs the ECO stage (``flow/eco_patch.tcl``), the ECO timing
rounds and the final stage into ``build/release_1_1/``. Every step reruns only when the content
of its inputs changes. Release 1.0 stays buildable alone with ``make final``.

Sign-off
--------

``signoff/mesarthim_ism_1_1.toml`` includes the same locked limits, names the patched design and
bench, and takes ``files.synth`` from the patched RTL's synthesis. Its ``[frozen]`` table
compares the ECO layout with the release 1.0 final DEF for ports, pins, pin order, outline,
placement and the clock tree, with the new registers and the swept gates as exceptions. The
frozen comparison leaves fill out. The first plan, made before any ECO run, gave goals of 550
cells added, 150 removed and 2,000 nets rerouted. The review's fixes and the attempts in
``runs/eco.rst`` made the change larger (51 registers instead of 31, buffers on start nets, on
far groups of loads and on the scan detours), so the cell goals were set again from the ECO
stage's own count (943 to 1,028 cells in the runs) and the 400 to 550 buffers that the timing
rounds add. The goal on nets rerouted was set again when the router came to hold every other
wire. Besides the new and touched nets (about 1,160 at the ECO stage), it reroutes the nets
that it frees so that pins get a way in (about 470 at the ECO stage and 100 to 400 in each
timing round). The first held-wire run rerouted 2,409 nets, so the goal is now 3,000, and the
first plan's 2,000 is not met.

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - goal, with margin
   * - cells moved
     - 0
     - 0
   * - cells added
     - about 950 from the ECO stage and up to 550 from the timing rounds
     - at most 2,000
   * - cells removed
     - 41 swept gates
     - at most 60
   * - nets rerouted
     - the new and touched nets, about 1,200, and 600 to 1,300 nets freed for pin access
     - at most 3,000

The figures of the ECO run are in ``runs/eco.rst``.
