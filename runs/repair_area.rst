Area added by repair
====================

At the 3:2 outline the routed cell area of commit ``cae3308`` filled 74% of the core, against
62% at the first placement. This record shows where the added area went and what removed it.
The figures before come from ``make final`` at ``cae3308``, the figures after from ``make final
timing`` with the flow of this change, both on the same synthesized netlist (61,737 cells,
8,306 um2) and the same floorplan (core 278.64 by 185.76 um). Cell area counts standard cells and
taps, without the 22,224 um2 of SRAMs and without fill.

.. list-table::
   :header-rows: 1

   * - figure
     - before (``cae3308``)
     - after
   * - cell area after placement
     - 14,522 um2 (71% of the core)
     - 12,945 um2 (68%)
   * - cell area after the clock tree
     - 16,176 um2 (74%)
     - 13,348 um2 (69%)
   * - cell area after routing
     - 16,312 um2 (74%)
     - 13,408 um2 (69%)
   * - buffers kept from the placer's own repair passes
     - about 45,000 (4,170 um2, +45% of the cell area)
     - none
   * - slew and load buffers after legalization
     - 4,286
     - 22,695 in 13,965 nets
   * - hold buffers (clock tree, route, ECO)
     - 14,133 and the ECO round's, which were not recorded (13,337, 796, not recorded)
     - 2,371 (1,345, 904, 122)
   * - scan hops between clock leaves
     - 7,708 of 13,014
     - 1,145
   * - cells at placement, LVT / SLVT / RVT
     - 31,693 / 25,556 / 59,603
     - 25,032 / 23,887 / 42,005
   * - setup and hold slack on global routes, repaired
     - see ``route.rst``
     - +7.1 ps (``SS_aged``), +10.0 ps (``FF``)

The after column is the layout of the working copy just before commit ``1ae673e``, with one ECO
round. The layout that the whole sign-off passed at commit ``95350b5`` took two ECO rounds and
has 2,249 hold buffers and 13,150 um2 of cell area by sign-off's count (``signoff.rst``).

Placement
---------

Timing-driven global placement runs its own slew and load repair twice while the cells are
still spread loosely. It kept about 45,000 buffers (GPL-1013: +4,170 um2, +45%), 17,400 of them
on nets with one sink, for places that legalization then changed. With
``-keep_resize_below_overflow 0`` the placer leaves the netlist alone, and the repair after
legalization adds 22,695 buffers for the 14,780 slew and 308 capacitance misses that the
legal places give. That alone took 883 um2 off the cell area after placement, and with the next
change 1,577 um2. Setup slack at placement was +41 ps, against +50 ps before.

The layout barred every ``xp`` and ``x1p`` size, which synthesis uses freely, so repair sized
15,558 cells out of them. The layout now bars the same three weakest sizes as synthesis
(``xp33``, ``xp25``, ``xp2``). The router left no violation with the smaller cells, and the one
weak delay cell that hold repair now picks (``HB1xp67``) is repaired for slew after hold.

The slew buffers that remain after placement lie in the lanes (5,353), the candidate generator
(1,769), the reference window (1,697) and consolidation (1,426), the rest spread over the
other units. 8,207 drive a single sink and 7,091 drive another such buffer. Their drivers are
mostly scan flops (3,896, whose ``SDFHx1`` output also drives the next scan input), full adders
(2,926, ``FAx1`` being the only size) and inverters (2,962). Letting repair size the scan flops
(a trial with ``SDF*`` allowed) changed nothing (22,771 buffers, 12,934 um2), so it was not kept.
The full adders come from synthesis and stay.

Hold
----

The flow read hold about 12 ps better than the sign-off command at ``FF``, and repaired to a
25 ps margin. Two causes were found. The flow timed its routed layout on the router's own
extraction, which gives about 9% more wire capacitance than the OpenROAD extraction that
sign-off runs (see ``handoff.rst``), and it read that file once for all corners. The routed
stages now extract in OpenROAD with the kit's via resistances (``flow/extract.tcl``), the ECO
round reads that file with ``read_spef -corner`` for each corner, and ``make timing`` times the
final layout one mode and corner a session, as sign-off does.

On the estimated wires after the clock tree, 10,397 endpoints had under 25 ps of hold at
``FF``. 8,776 of them were scan inputs, of which 6,132 were fed from a flop on another clock
leaf and 2,644 from one on the same leaf. Every same-leaf hop had at least 10 ps. The chains
are now ordered again once the tree stands (``flow/scan_restitch.tcl``): each chain keeps its
flops, and the flops of one leaf follow each other where the first of them stood, which left
1,145 hops between leaves out of 7,708. The margin before routing is 10 ps, so that same-leaf
hops get no buffer. The ECO round repairs to 5 ps on sign-off's extraction.

Sign-off against the flow
-------------------------

Run ``signoff run signoff/mesarthim_ism.toml --only slack,clocks,electrical -j 6 --out
build/signoff/s3_timing`` on the layout of this change, before the ECO was given more rounds,
against ``make timing`` on the same layout.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - flow
     - sign-off
   * - ``func``, ``SS_aged``, setup
     - +15.70 ps
     - +14.31 ps
   * - ``func``, ``SS``, setup
     - +72.65 ps
     - +72.36 ps
   * - ``func``, ``TT``, hold
     - +15.97 ps
     - +15.97 ps
   * - ``func``, ``FF``, hold
     - +10.43 ps
     - +10.13 ps

The remaining gap is 0.3 ps of hold at ``FF`` and 1.4 ps of setup at ``SS_aged``. The ECO
round's 5 ps hold margin covers that gap and the rounds after the first, which time the
rerouted layout on the router's own extraction and so read hold a little better.

The same run failed ``electrical``: 43 pins over the 70 ps slew limit at ``SS_aged``, on
buffers that the single ECO round had added and then routed longer than estimated, and on scan
enable pins (83 ps), whose tree the clock stage holds as built. The wires of the worst ones ran
two to five times their pins' distance, through the crowded lane strip (16.5 fF for 38 um).

The ECO stage now takes up to four rounds, each a session of its own on sign-off's extraction
of the round before. The first frees the scan enable tree and repairs slew with ``-case_ports``,
later rounds first size the drivers of the nets that still miss up and leave the rest to
buffering, and setup is repaired only below 3 ps (12 ps since commit ``1c0831f``, ``signoff.rst``).
Two tries that failed on the way:

* Three rounds with a 10% slew margin, the later ones timed on the router's own extraction,
  ended at -1,080 ps of setup. The margin laid chains of up to 15 weak buffers along the
  detours of the lane strip, on the broadcast from the candidate generator to the lanes.
* Setup repair on paths that met rebuilt 5,343 nets in one round, whose new routes cost
  -177 ps on global routes.

``make gate`` now fails on any slew or capacitance miss off the clock pins in the final
timing.

What was not done
-----------------

The full adders' and scan flops' weak outputs still cost the 22,695 slew buffers of placement.
Synthesis settings were left as they are, because a larger netlist would move the floorplan's
62% sizing.
