Clock tree
==========

Run: ``make final clocks THREADS=8`` with the flow of commit ``9a116bc``, with the clock
stage ``flow/cts.tcl`` (88 s) and the reports of ``scripts/clock_report.tcl`` per corner.

Structure
---------

``core_clk`` runs from the pin at the centre of the south edge up a spine to the core
centre, then through an H-tree to 16 taps on a 4 by 4 grid; the north row of taps sits in the
register strip. The 17 core clock gates hang on a tap of their own, fed from the centre two
stages above the other taps, because a gated branch is slower. Leaf clusters below each tap
come from ``clock_tree_synthesis -clk_nets`` on the tap and gated nets. The 31 SRAM clock pins
hang on the register tree, not on a macro tree of their own. Early taps are weakened to the
latest sink and, where still early, get up to four delay buffers. ``dec_clk`` has a local tree
in the west strip with a gate tap and a register tap balanced the same way.

What failed on the way
----------------------

.. list-table::
   :header-rows: 1

   * - seen
     - cause
     - fix
   * - 163 ps of skew
     - gated branches are not balanced across the listed nets
     - a separate gate tap two stages higher, and tap balancing
   * - 46 ps at the north taps
     - one buffer drove each north quarter
     - one buffer per north row
   * - 49 to 52 ps at four spine SRAMs
     - their clock buffers sat 25 um from the pin in the channel
     - buffers placed at the pin and held FIRM through repair
   * - the whole trunk tapered to 32 nm
     - the kit's M6 and M7 widths are 32, 160, 288, 416 and 544 nm, so double width is illegal
     - the trunk rule is double spacing at the normal width
   * - 27 um of trunk on M4
     - M6 in the north register strip is 75% full of signal wire
     - north buffers placed inside the reference band, no rule on the clusters
   * - 128 ps of ``dec_clk`` skew
     - the gated FIFO words
     - gate tap and register tap
   * - ``scan_en`` at 380 ps slew
     - one buffer drove 13,000 scan flops, and case analysis hid the net from repair
     - one repair pass in the clock stage with the case analysis lifted

Results
-------

.. list-table::
   :header-rows: 1

   * - corner
     - ``core_clk`` insertion
     - skew
     - worst clock transition
     - ``dec_clk`` insertion, skew
   * - ``SS_aged``
     - 253.1 to 285.7 ps (limit 380)
     - 32.6 ps (limit 60)
     - 41.9 ps (limit 45)
     - 202 to 218 ps, 15.4 ps
   * - ``SS``
     - 238.7 to 269.9 ps
     - 31.1 ps
     - 41.6 ps
     - 190 to 204 ps, 14.1 ps
   * - ``TT``
     - 186.5 to 217.8 ps
     - 31.3 ps
     - 39.8 ps
     - 146 to 158 ps, 11.6 ps
   * - ``FF``
     - 158.7 to 191.5 ps
     - 32.8 ps
     - 40.6 ps
     - 123 to 134 ps, 11.2 ps

10,873 ``core_clk`` sinks including all 31 SRAM clock pins, and 2,203 on ``dec_clk``. All 1,150
clock cells are LVT or SLVT. Clock wire by layer:

.. list-table::
   :header-rows: 1

   * - layer
     - trunk um
     - leaf um
   * - M2 to M5
     - 22.2 (51 pins, at most 3.7 um on one net: pin access)
     - 3,064 / 4,720 / 2,943 / 1,114
   * - M6
     - 596.6
     - 4,169
   * - M7
     - 618.8
     - 2,686

The clock report allows 4 um below M6 per trunk net for pin access, so its margin is thin.
These figures are the project's own report; the sign-off command's clock check is in
``signoff.rst``.

The tree at the 3:2 outline
---------------------------

Run: the clock reports of ``make signoff`` in a fresh clone of commit ``1c0831f``
(``make clocks``, one corner a session, on the final database and sign-off's extraction). The
same figures came from ``make final clocks THREADS=8`` in a clone with the same flow. The tree's
cells are those of commit ``c2c1fa3``. At commit ``1c0831f`` the ECO's two extra rounds rerouted
some leaf wires, and the table gives the figures of ``c2c1fa3`` in parentheses where they
differ.

The tree was rebuilt for the lower floorplan. The H-tree's cuts follow the sinks, halving them
by count at the median, west and east, then south and north, then inner and outer columns,
because most registers stand in the lane strip and a tap grid over the core left taps with a
few sinks beside taps with 1,500. Each clock gate whose registers spread over more than 50 um
is copied, one copy a group, and the gate itself moves to the centre of the first group. A gate
whose registers come early gets up to three delay buffers ahead of it. The SRAMs' clock pins
hang on the nearest tap. The spine from the pin is repeated once, just above the window SRAMs.
After the tree is built, every net inside it whose loads' slew exceeds 36 ps on estimated
wires gets its driver one size up, and the ECO rounds do the same on the extracted wires for
any clock net over 44 ps. After the tree, the scan chains are ordered by clock leaf
(``runs/repair_area.rst``).

.. list-table::
   :header-rows: 1

   * - corner
     - ``core_clk`` sinks, earliest to latest
     - skew
     - ``dec_clk`` insertion
     - worst clock transition
   * - ``SS_aged``
     - 329.4 to 374.1 ps (371.6 ps at ``c2c1fa3``)
     - 44.7 ps (42.2 ps)
     - 175.4 to 199.3 ps
     - 42.4 ps
   * - ``SS``
     - 310.4 to 351.8 ps (349.4 ps)
     - 41.4 ps (39.0 ps)
     - 164.8 to 187.3 ps
     - 41.7 ps
   * - ``TT``
     - 246.8 to 275.3 ps (273.9 ps)
     - 28.5 ps (27.1 ps)
     - 125.7 to 145.0 ps
     - 36.2 ps
   * - ``FF``
     - 211.7 to 235.5 ps (235.4 ps)
     - 23.7 ps
     - 104.8 to 123.4 ps
     - 34.5 ps

The 10,873 ``core_clk`` sinks include the 31 SRAM clock pins. Insertion at ``SS_aged`` is
374.1 ps against the 380 ps limit, and skew 44.7 ps against 60 ps. The latest sink,
``u_window.bc_vector[231]``, is the same in both layouts; its leaf net was rerouted in the
extra ECO rounds. The 1,361 clock tree cells
are all LVT or SLVT, and SLVT is 23.9% of the cells. The trunk has 41.9 um of wire below M6 in
all, at most 3.3 um on one net, within the 4.0 um that pin access takes.

Clock transition
~~~~~~~~~~~~~~~~

The signed-off layout of commit ``95350b5`` missed the 45 ps clock transition inside the tree.
Its final database was read again, one tree pin at a time, and the misses had three causes.

.. list-table::
   :header-rows: 1

   * - seen at ``SS_aged``
     - cause
     - fix
   * - 54.0 ps at ``clkbuf_1_0__f_u_lane_12___0187_/A``, 51.3 and 48.9 ps in two other lanes
     - the lane gate kept its placed position near the centre of all its registers, its copies
       took the other groups, and the tree builder's first buffer, which stands at the gate,
       drove the first group over about 100 um
     - the gate moves to the centre of its own group, as its copies do
   * - 49.8 ps at both centre buffers' inputs
     - the root drove them over 100 um of M7 spine, 1.5 kOhm and 14 fF extracted
     - one BUFx24 where the spine leaves the window SRAMs, 88 um from the root, which then
       drives the centre buffers over 13 um
   * - 45.7 ps at a gate copy's cluster buffers
     - an ``ICGx1`` drove a BUFx24, which drove eleven cluster buffers over 45 um
     - drivers inside the tree sized up, one size a round, until their loads are within 36 ps
       on estimated wires (32 drivers in six rounds, three nets left over the aim)
   * - 52.2 ps at a gate copy's ``ENA`` pin
     - the report counted a clock gate's enable pins, which are data pins under the 70 ps limit
     - the report counts only a gate's ``CLK`` and ``GCLK`` pins

Two other fixes were tried. The spine routed at 160 nm, the kit's next width on M6 and M7,
came out at 48.0 ps, because the kit's extraction rules give the wide wire the resistance of
the narrow one (1,253 Ohm over the 100 um run, both times); it was dropped. A placement with a
free site kept beside every ``OAI31xp67`` (see ``route.rst``) reshuffled the tree: one gate
copy's first buffer landed in an SRAM channel 18 um from the gate, that net reached 66 ps after
routing, and insertion reached 386.6 ps. That placement was dropped, and
the ECO rounds now also hold the tree's nets to 44 ps on the extracted wires.

.. list-table::
   :header-rows: 1

   * - layout
     - worst clock transition
     - insertion
     - skew
   * - ``95350b5`` (signed off, before)
     - 54.0 ps
     - 347.5 ps
     - 51.9 ps
   * - gates moved, drivers sized, spine at 160 nm
     - 48.0 ps
     - 351.8 ps
     - 40.8 ps
   * - ``ab9a93a``, spine repeated
     - 42.4 ps
     - 372.0 ps
     - 42.5 ps
   * - padding on every ``OAI31xp67`` (dropped)
     - 66.0 ps
     - 386.6 ps
     - 60.3 ps
   * - ``c2c1fa3``
     - 42.4 ps
     - 371.6 ps
     - 42.2 ps
   * - ``1c0831f`` (this layout, ECO setup margin 12 ps)
     - 42.4 ps
     - 374.1 ps
     - 44.7 ps

The repeated spine costs one buffer stage, so insertion rose by 24 ps. With the extra ECO
rounds it stands 5.9 ps under its limit. Sign-off's own clock check, which holds the registers'
clock pins to 60 ps at the typical corner, passed in the whole runs of ``95350b5``,
``4e311a2``, ``c2c1fa3`` and ``1c0831f``.
