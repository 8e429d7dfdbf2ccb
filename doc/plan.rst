Mesarthim-ISM design plan
=========================

Mesarthim-ISM is the interlaced structure-mapping unit of a multichannel broadcast transcoder.
For up to 64 interlaced HD channels it scores 96 frame and field motion candidates for every
macroblock pair, decides frame or field coding with the winning vectors, and votes each
picture's structure for the encoder. It is one flat ASAP7 block with 31 kit SRAM macros,
closed at 1.05 GHz on a long-life set-up. The ports, packets, records and arithmetic are in
the interface specification (``interface.rst``); this plan covers the structure, the
clocking, the floorplan and the budgets behind it.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - instance
     - job
   * - ``u_ingest``
     - ``side_`` port registers and the 16-word dual-clock FIFO on ``dec_clk``; on
       ``core_clk`` the packet parser, pair-order checks, plane derivation through
       ``u_rescale_ingest`` and the energy maps
   * - ``u_context``
     - the 64x256 context SRAM, its default sweep after a core reset, and the queue of up to
       three parsed pictures with their context snapshots
   * - ``u_refwin``
     - ``ref_`` port registers, header matching and the 12 reference-window SRAMs
   * - ``u_window``
     - 9 current-vector and 6 energy SRAMs in three pair-row banks, the sequencer, the
       weight lookup and the broadcast registers
   * - ``u_candgen``
     - the 96 candidates of a pair in schedule order, ``u_rescale_cand`` for temporal
       candidates, and each lane's candidate register
   * - ``u_lane[i]``
     - ``LANES`` scoring lanes, four weighted distances a cycle each
   * - ``u_consolidate``
     - cost reduction, frame or field decision, median predictor, the decided-row SRAM,
       records and the picture-structure vote
   * - ``u_format``
     - the two output-buffer SRAMs, the skid buffer and the ``rec_`` register slice

Schedule and decision loop
--------------------------

A pair takes ``16 * ceil(96 / LANES)`` cycles. Each 16-cycle round scores ``LANES``
candidates side by side, and every cycle the sequencer broadcasts four block positions of the
64 by 64 pixel window. Round 0 holds only the 15 candidates that do not depend on the
previous pair's decision, so the predictor candidates of pair n+1 are needed only from
round 1.

The loop from the last lane cost of pair n to the first predictor candidate of pair n+1
in a lane's candidate register is budgeted at 7 unstalled cycles: reduction by class (2),
decision (1), median predictor (1), candidate formation (1), lane load (1) and one spare.
With a lane pipeline of D cycles, round 1 of pair n+1 starts ``16 - D`` cycles after the
last cost of pair n, so the budget holds for D up to 9. An assertion in ``ism_consolidate``
checks the loop on every pair of every bench run.

Rates
-----

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - pairs needed, 64 channels of 1080i at 30 frames/s
     - 64 * 30 * 120 * 34 = 7,833,600 per second
   * - pairs at 1.05 GHz and 128 cycles (12 lanes)
     - 8,203,125 per second, 4.7% above the need
   * - pairs at 1.05 GHz and 112 cycles (14 lanes, as built)
     - 9,375,000 per second, 19.7% above the need
   * - longest mean cycles per pair that carries 64 channels
     - 1.05e9 / 7,833,600 = 134
   * - ``side_``
     - 4 beats per pair, 4.5% of the port at 700 MHz
   * - ``ref_``
     - 3 beats per pair and one header per picture, 2.3% of the port
   * - ``rec_``
     - 1 beat per pair and 1 per picture

The bench's sustained workload prints ``FIGURE pair_cycles N``, which the limits hold to 134.
Synthesis of the full RTL gave 57,329 cells at 12 lanes and 62,016 at 14, so ``LANES`` is 14, the
count nearer the first estimate of 82,000. The planned size is therefore the measured 62,000
cells at 14 lanes. The limits' cell ceiling of 124,000 is twice that, because synthesis settings
alone move the count by about half.

Clocking and resets
-------------------

``core_clk`` (0.952 ns) clocks everything but the ``side_`` port registers, the FIFO's
write side and ``side_tready``, which run on ``dec_clk`` (1.428 ns). The two clocks are
asynchronous. Data cross only through the FIFO, whose Gray pointers pass two-stage
synchronisers, and the resets cross through their own synchronisers.

Each reset pin is synchronised into both domains in assertion and release, because the
handshake outputs must change only on their own clock. The handshake output of a port
falls one cycle before the logic behind it resets, so no transfer is taken by logic in
reset. Every register uses its reset synchronously, since ASAP7's scan flip-flops have no
asynchronous reset, and every clock-gate enable is ORed with the reset.

The ``core_clk`` tree is designed: a trunk of clock buffers on M6 and M7 from the pin at
the centre of the south edge to the last branch buffers, then leaf clusters. It must reach
every register and all 31 macro clock pins within 380 ps at ``SS_aged``, with at most 60 ps
of skew and 45 ps of clock transition. ``dec_clk`` has a small local tree in the west strip.
The refinement engine and the vector DMA share the ``core_clk`` root, so port budgets count
from the mean clock arrival at the port registers.

Full scan uses 16 chains stitched by location after global placement: 14 on ``core_clk``
and 2 on ``dec_clk``. Synchroniser stages and the three handshake flip-flops are not
scanned. Mode ``shift`` times both clocks at 10 ns.

Long-life set-up and corners
----------------------------

.. list-table::
   :header-rows: 1

   * - corner
     - views
     - checks
   * - ``SS_aged``
     - late side: the kit's SS Liberty of every flavour used, with every cell delay 7%
       longer, written by ``scripts/derive_views.tcl`` (``make views``); early side: the
       kit's SS delays
     - setup
   * - ``SS``
     - kit SS, unaged
     - setup and hold
   * - ``TT``
     - kit TT
     - power, IR drop, clock slew
   * - ``FF``
     - kit FF
     - hold

The constraints add 5% OCV early and late on cells and nets, 30 ps setup and 8 ps hold
uncertainty, 70 ps maximum transition on data and 45 ps on clocks. The SRAM views are
typical only, so SRAM instances carry a further 10% derate, and 7% more at ``SS_aged``. Ageing
lengthens late delays only, so at ``SS_aged`` the standard cells' early derate is 0.95 / 1.07
over the aged views (release 1.3 constraints).
Every SRAM timing figure is therefore an estimate.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - budget
   * - core stage at ``SS_aged``
     - 952 ps - 30 uncertainty - 88 clock-to-Q (LVT scan flop, aged) - 25 setup = 809 ps
       within one leaf cluster, and about 720 ps between clusters after up to 60 ps of skew
       and the 5% derate
   * - SRAM read
     - about 257 ps clock-to-Q at ``SS_aged`` (218 ps typical, times 1.10 and 1.07), so read
       data go straight into a flip-flop next to the channel
   * - ``side_`` inputs
     - 1428 - 715 = 713 ps inside, into the port flip-flops
   * - ``ref_`` inputs
     - 952 - 430 = 522 ps inside
   * - ``rec_`` outputs and ``rec_tready``
     - 952 - 380 = 572 ps inside, from the port flip-flops, and from the pin to the load
       enable of the 258 output flip-flops
   * - clock
     - insertion at most 380 ps, skew at most 60 ps, transition at most 45 ps
   * - Vt
     - SLVT at most 32% of cells; flip-flops LVT; clock buffers LVT or SLVT

Floorplan
---------

The outline is a 3:2 rectangle sized for 62% utilisation at the first placement. With A the
placed standard-cell area (scan flops and taps included) and M = 22,224 um2 of macros, the core
area is ``(A + M) / 0.62``, its height is ``sqrt(area / 1.5)`` rounded up to 2.16 um (eight rows),
and its width is 1.5 times the height. ``flow/floorplan.tcl`` measures A and M in the netlist and
derives every band below from that outline.

At 14 lanes the cells, their scan growth and about 5,200 taps of 0.029 um2 ask for a core of
278.64 by 185.76 um. The die adds 1.62 um at each side and 1.08 um at top and bottom, so it
is 3:2 like the core, on the site grid and on whole rows: 281.88 by 187.92 um (52,971 um2).
The macro channels split the rows, so the tap rule inserts 8,869 taps (259 um2) rather than
5,200, and the starting utilisation is 61.4%. The project's floorplan check holds it to 62%
within one point. A height rounded to 0.54 um would come nearer 62%, but it takes 1.08 um
from the height stack below, which has none to spare.

Macro arrangement
~~~~~~~~~~~~~~~~~

The first plan stacked the reference band over a three-high window spine, which needs 192 um
of core height. This arrangement puts the window SRAMs in a spine two macros high along the
south edge, and the lanes in a strip between the spine and the reference band, so that no
place in the core stacks more than three macros and the lanes touch both the reference band,
whose words feed the candidate generator, and the window spine, whose words are broadcast to
every lane. Positions below are in core coordinates (um); the script snaps each macro's
origin to the site grid in x and to the M4 track pitch of 0.048 um in y, so its pins sit on
tracks.

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - region
     - place
     - contents
   * - north register strip
     - y 179.2 to 185.8
     - ``ref_`` port registers under the ``ref_`` pins
   * - reference band
     - y 137.2 to 179.2, x 4.0 to 274.6
     - the 12 reference-window SRAMs as six facing pairs (MY, 10 um channel, R0), backs 2 um
       apart
   * - lane strip
     - y 88.0 to 135.2, x 48.0 to 231.3
     - the 14 lanes, the candidate generator along the band's south outlets, the window
       store's read and broadcast registers along the spine's north outlets, and
       consolidation at the middle over the decided-row SRAM
   * - west strip
     - x 0 to 48, under the band
     - ``side_`` port registers, FIFO, parser, ingest rescaler, ``dec_clk`` tree, and the
       context SRAM in the south-west corner (y 0 to 46.8) with its pins facing east (MY)
       into 12.75 um of the strip, and the read registers of the westernmost reference pair
   * - window spine
     - x 50.0 to 204.7, y 0 to 86.0
     - four facing pairs, each two macros high (see below)
   * - east gap
     - x 206.7 to 231.4, y 0 to 86.0
     - overflow of the lane strip: consolidation's vote logic and the formatter's input side
   * - east column
     - x 233.3 to 266.6, y 37.5 to 133.1
     - the two output SRAMs, pins facing east (MY)
   * - east strip and south block
     - x 266.6 to 278.6 (10 um of rows), and x 231.4 to 278.6 under the output SRAMs
     - the formatter, the ``rec_`` port registers, and the read registers of the
       easternmost reference pair

The spine's four pairs, west to east, are two vector SRAMs (x 50.0 to 93.4), two energy
SRAMs (95.4 to 122.2), an energy SRAM facing a vector column (124.2 to 159.2), and two
vector SRAMs (161.2 to 204.7), with 2 um between backs (1.9 um between the third and fourth,
after snapping). The pairs hold 8 vector and 6
energy SRAMs and, in the third pair's vector column, the ninth vector SRAM under the
decided-row SRAM, so that the decided-row SRAM's outlet opens into the middle of the lane
strip, 1.8 um from the core's centre line. The spine's channels open north into the lane
strip at x 71.7, 108.8, 137.5 and 183.0; their south ends meet the core's edge. Four of the
reference band's six channels open south into the lane strip; the westernmost opens into the
west strip, and the easternmost onto the upper output SRAM, whose halo meets the band's, so
those two pairs' read registers stand in the west strip and at the top of the east strip.
Every channel also opens north into the register strip.

Height and width stacks:

.. list-table::
   :header-rows: 1

   * - stack
     - parts (um)
     - total (um)
   * - height through the spine
     - two vector SRAMs 84.0 with 2.0 between, halo 2.0, lane strip 47.1, halo 2.0,
       reference SRAM 42.0, register strip 6.6
     - 185.76
   * - height through the east column
     - south block 35.5, two output SRAMs 93.6 with 2.0 between, four halos of 2.0,
       reference SRAM 42.0, register strip 6.6
     - 185.76 (0.1 spare)
   * - height through the west strip
     - context SRAM 46.8, halo, 86.4 of rows, halo, reference SRAM 42.0, register strip 6.6
     - 185.76
   * - width through the spine
     - west strip 50.0, spine 154.7, gap 24.7 with two 2 um halos, output SRAM 33.25, east
       strip 12.0
     - 278.64
   * - width of the band
     - six pairs of 43.44, five 2 um gaps
     - 270.64, 4.0 free at each end

Area by region
~~~~~~~~~~~~~~

The table sets the placeable rows of each region (after halos, with channels blocked) against
the cells that the first placement of this arrangement put there (``runs/floorplan.rst``,
attempt 2), after placement repair had grown the cells from 9,309 to 14,300 um2. The share
of each unit follows its cell count, so the plan's own estimate was near 85% for the lane
strip; the placer spread the lanes' overflow into the west strip and the east gap instead.

.. list-table::
   :header-rows: 1

   * - region
     - rows (um2)
     - placed cells (um2)
     - density
   * - lane strip and east gap
     - 10,630
     - 7,440
     - 70%
   * - west strip
     - 4,720
     - 3,410
     - 72%
   * - east strip and south block
     - 2,630
     - 1,830
     - 70%
   * - register strip and band ends
     - 1,830
     - 990
     - 54%

Every region near 70% is full for routing, so the area that repair adds must come down, and
each later run is checked for it (``runs/``).

Pin access in the channels
~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAMs block M1 to M4 only, and their signal pins are M4 stubs on one long edge (139 on a
256x64 at a 0.288 um pitch, 75 on a 256x32, 521 on a 64x256, one on every M4 track). A pin's
wire leaves on M4 into the channel and turns onto M5 there. A 10 um channel holds 208 M5
tracks at 0.048 um, of which the straps take up to 16. The spine's channels open only to the
north, so a pair's two levels (up to 556 pins) leave through M5 and M7 in the channel (192 and
about 130 tracks after the straps), or climb to M6 and cross their own macros to the M5 and M7 tracks over them,
which only the straps use. The channels carry soft blockages, so only repair buffers stand in
them. The two output SRAMs face the east strip, which takes their 2 x 521 pins on M5 and M6
next to the 258 ``rec_`` registers, as on the first outline. The context SRAM faces
12.75 um of the west strip between its pin edge and the spine's halo.

Distances
~~~~~~~~~

A buffered wire costs about 0.5 ps per um at ``SS_aged`` on M5 (0.41 on M6, 0.38 on M7,
from the kit's LVT buffers at SS with the 7% derate and the kit's wire values). The
reference words reach the candidate generator straight down from the band's outlets, at most
about 46 um plus the run along the strip to the multiplier. Each window SRAM's read data
are registered at its channel's north outlet; the broadcast registers stand in the strip
over the spine's middle, and the farthest lane in the strip is about 150 um away, and up to
175 um where lanes spill into the west strip, about 90 ps. Consolidation sits over the
decided-row SRAM's outlet at the middle of the strip, so the farthest lane is within about
185 um of it. The decision loop of 7 cycles registers every
step, so no one cycle carries more than one crossing of the strip: lane cost to the reduction,
reduction to decision, decision and the decided-row read to the predictor (at the outlet),
predictor to the candidate generator, and candidate to the lane's register, each under
190 um (about 100 ps of a 720 ps stage).

Clock reach
~~~~~~~~~~~

``core_clk`` enters at x 139.3 on the south edge, at the foot of the third spine pair's
channel (x 132.5 to 142.5), so the trunk's first run climbs that channel on M7 and its root
buffer stands in the channel's rows. The farthest macro clock pins are those of the two outer
reference SRAMs, at the top of their pin edges (y 177.8), about 296 um from the pin; the
farthest registers are the ``ref_`` port registers at the north corners, about 325 um away.
On the first outline the farthest sinks were about 340 um from the pin, and the tree reached
every sink with 285.7 ps of insertion at ``SS_aged`` (whole sign-off of commit ``0d6c815``),
so the same trunk design was expected to leave about 80 ps under the 380 ps cap. The routed
climb did not meet that estimate: on the kit's extraction, 100 um of M7 spine driving both
centre buffers came out at 1.5 kOhm and 14 fF, and 49.8 ps of clock transition at their inputs
at ``SS_aged``. The spine is therefore repeated once, by a BUFx24 just above the window SRAMs
(88 um from the root, with one load), which drives the centre buffers over 13 um. That stage
and the gate copies' own buffers bring insertion to 374.1 ps at ``SS_aged`` (``runs/clock_tree.rst``),
5.9 ps under the cap, so a later change that lengthens the tree must find its time elsewhere. The nearest macro clock pins (the
spine's lower level, from about 45 um) are brought to the common arrival by the leaf clusters'
balance, as on the first outline.

Power grid and scan
~~~~~~~~~~~~~~~~~~~

The M5 to M7 straps and the M8 and M9 mesh run over the macros as over the logic, and each
macro's M4 supply pins join the M5 straps above it, so the grid needs no rings. At a 5.4 um
pitch every macro, 8.36 um wide at the narrowest, has straps of both nets over it. The scan
chains are stitched by location after placement, 14 on ``core_clk`` in columns from west to
east, each starting and ending at its ports on the south edge, so a column's two ends cross
the spine on M5 to M7 to reach the lane strip; at 10 ns of shift that costs nothing that
matters.

Other rules
~~~~~~~~~~~

Macros sit in R0 or MY only, because their pins lie on one long edge (M4), with that edge
facing a routing channel. They keep a 2 um halo, and channels carry soft placement
blockages. Signals use M1 to M7, and M8 and M9 carry power only.

Power grid
----------

The grid has M1 and M2 rails, M5 to M7 straps and an M8 and M9 mesh, and every macro's
supply pins reach M5 straps. Static IR drop must stay within 2.5% of the supply on each rail.
The sign-off command adds 1.5 mW to each 256x64 and 256x32 macro and 2.5 mW to each 64x256
macro, on top of the macros' own Liberty power of about 2.8 mW each at 1.05 GHz with an
ungated clock: about 49.5 plus 87 mW, so the grid is sized for roughly 140 mW of macro power
besides the logic. The 2.5% is the block's own share, measured from its M9 pins; the
chip's grid above them has a share of its own, since the two drops add.
