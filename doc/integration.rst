Integration notes
=================

Mesarthim-ISM is one flat hard block with 31 SRAM macros, signed off on the long-life set-up at
1.05 GHz. You place it in the transcoder chip as a black box with a LEF abstract and one Liberty
timing model for each corner, or flat with its netlist and parasitics. This page tells you what
the block expects from the chip, what it gives, and how each view was made and checked. Field
formats are in the interface specification. Figures that depend on the layout are collected
in the last section.

Pair-order delivery
-------------------

The block needs the side information of a picture in pair order: the two macroblocks of a
pair back to back, row by row. For a field picture these are the co-located top-field and
bottom-field macroblocks. A decoder works in coded order, so for field pictures it must keep
the whole first field's side information (about 130 kB for a 1080i field, 4,080 macroblocks
of about 32 bytes) and read it out interleaved with the second. Frame pictures in raster
order need one macroblock row (120 macroblocks, about 4 kB) so that the upper and lower
macroblock of each pair can be sent together. A macroblock out of pair order cuts its
picture short (status 2).

Reference stream framing
------------------------

The vector DMA sends, for every picture start on ``side_`` and in the same order, a header
beat with the picture's number and then three beats per pair, with ``ref_tlast`` on the last
beat. The header code 0x4D49 in ``[255:240]`` must not appear in a vector beat, so keep every
vector component in -8192 to 8191. The block matches each header with its picture by
number, drops reference pictures that have no ``side_`` picture any more, and records a
``side_`` picture whose references were skipped with status 3. After any reset you may
therefore restart both streams at the next picture boundary without coordinating them.

The block takes a header and up to two more beats before the picture that the header belongs
to has been parsed on ``side_``, and then holds ``ref_tready`` low until it is. A decoder reset
keeps those beats. A core reset discards them, so restart the vector DMA with the core, at the
header of the first picture that the decoder sends after the reset, and not in the middle of
the picture that it was sending.

Clocks
------

``core_clk`` (0.952 ns) enters at the centre of the south edge. The refinement engine and the
vector DMA share its root, and the block's ``ref_`` and ``rec_`` budgets count from the mean
clock arrival at the block's registers. Balance the chip tree so that the block's pin receives
the clock earlier than the engine's and the DMA's registers by that mean arrival. The timing
models carry the spread around it as clock tree delays (the earliest and the latest register,
without derates), which a clock tree tool reads as the pin's insertion delay. Both figures are
given for each corner in the last section. The block's own limits are 380 ps of insertion and
60 ps of skew at ``SS_aged`` (design plan, Budgets).

``dec_clk`` (1.428 ns) enters on the west edge. It is asynchronous to ``core_clk`` and is not
balanced to it. Treat the two clocks as asynchronous at the chip level. Data cross between them
only inside the block, through a FIFO with Gray-coded pointers and two-stage synchronisers.

Resets
------

``core_rst_n`` (south edge) and ``dec_rst_n`` (west edge) are active low and may fall at any
time, also in the middle of a cycle while a transfer is offered. Each pin enters both clock
domains through a two-flop synchroniser, so assertion and release both take effect on a clock
edge, and the handshake outputs change only on their own clock. A reset pulse, power-up reset
included, must last at least eight cycles of the slower clock, with both clocks running.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - sequence
     - what the block does
   * - ``dec_rst_n`` alone
     - Empties the FIFO and resets the parser. The picture being received is cut short with
       status 1, and pictures already received are scored normally. No transfer takes place on
       ``side_`` at or after the fourth rising ``dec_clk`` edge after the pin falls.
   * - ``core_rst_n`` alone
     - Clears all core state: pictures in flight are lost without records, every channel
       context returns to the default and the vote history is forgotten. No transfer takes place
       on ``ref_`` or ``rec_`` at or after the fourth rising ``core_clk`` edge after the pin
       falls, nor on ``side_`` at or after the fourth ``dec_clk`` edge. Send configuration
       packets again if the defaults are not wanted. They are accepted right after the reset,
       before the first picture start.
   * - both together
     - Both domains reset, as at power-up. The interface specification sets no order for the
       two releases.
   * - after any reset
     - ``side_tready`` rises once both domains are out of reset. ``ref_tready`` rises within six
       ``core_clk`` cycles after ``core_rst_n`` is released. The parser drops macroblock
       packets until the next picture start, and after a core reset the reference store drops
       beats up to the next header.

Beats accepted between a pin's fall and the edges named above are discarded.

The block's constraints time ``core_rst_n`` against ``core_clk`` and ``dec_rst_n`` against
``dec_clk`` with 476 ps outside the block, and the timing models carry these checks. If your
reset source is asynchronous to those clocks you may cut the checks, because both pins meet a
synchroniser first. Each pin's path into the other clock's synchroniser is bounded to 952 ps
from the pin, so that the first stage settles within a core period. A timing model can't carry
such a bound, so the models leave these paths out, and you must keep the wire from your reset
source to the pin within the bound's slack, listed for each corner in the last section.

Port budgets
------------

Each interface's budget holds for its signals in both directions. It counts from the mean
clock arrival at the block's registers, not from the clock pin.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - outside delay, both directions
     - edge
   * - ``side_``
     - ``dec_clk``
     - 0.715 ns
     - west
   * - ``ref_``
     - ``core_clk``
     - 0.430 ns
     - north
   * - ``rec_``
     - ``core_clk``
     - 0.380 ns
     - east
   * - ``core_rst_n``, ``dec_rst_n``
     - ``core_clk``, ``dec_clk``
     - 0.476 ns
     - south, west
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - chains 0 to 13 ``core_clk``, 14 and 15 ``dec_clk``
     - 4.0 ns in mode ``shift``
     - south

The budgets assume that a ``BUFx4_ASAP7_75t_L`` drives every input and that every output drives
5 fF. Every port is registered next to its pin except ``rec_tready``, which is the load enable
of the 258 ``rec_`` output flip-flops (a register slice) and has 572 ps inside the block. With
the timing models you time the real drivers and loads, and the budgets only tell you what the
block was closed against.

Scan
----

``scan_en`` selects shift in all 16 chains, each from ``scan_in[i]`` to ``scan_out[i]``. Chains
0 to 13 run on ``core_clk`` and chains 14 and 15 on ``dec_clk``, and no chain crosses between
them. The scan flops have only an inverted output, so a chain may invert. In mode ``shift``
both clocks run at 10 ns and both resets are held inactive. ``scan_en`` is timed in that mode
to every scan flip-flop and clock gate against its 4.0 ns budget, so that it can be lowered
after the last shift edge and reach them before the capture edge. Hold ``scan_en`` low in
functional mode. The chain lengths are those of ``tests/cases/scan/chains_1_4.txt``, and
``make r14-scan`` shifts a pattern through every chain of the final netlist.

Unscanned flip-flops
~~~~~~~~~~~~~~~~~~~~

The 28 synchroniser stages (two for each of the four reset synchronisers and for each bit of
the two 5-bit Gray pointers of the side information FIFO) and the three handshake flip-flops
``side_tready``, ``ref_tready`` and ``rec_tvalid`` stay plain, 31 flip-flops in all. The
floorplan check fails if any of them is a scan flop.

A scan flop in a synchroniser would put a multiplexer and a second input ahead of the first
stage, and each stage's output would also feed the next flop of its chain. Sign-off's crossing
check holds every synchroniser, those of the resets included, to a scheme that allows one
foreign signal into each first stage, and every stage but the last may feed only the next
flip-flop.

Each handshake flip-flop is a plain register on its port's clock, which a synchronous clear
from the synchronised resets drops one edge before the logic behind it resets (design review,
DR-4 and R-17). None of them has an asynchronous reset, so a scan flop would serve in
functional mode. Kept plain, each takes its functional input and the clear on every edge, so
an asserted reset drops the port's handshake even while ``scan_en`` is high.

With one capture edge a scan test can neither set these flops' outputs nor observe their D
inputs. The table gives what this costs, measured on the release 1.0 final netlist
(``build/mesarthim_ism/final/final.v``, 98,089 standard cells without fill, decap and taps).
Fan-in cells are those whose every path ends at one of these D inputs, and fan-out cells lie
between their outputs and the next scan flop, clock gate, SRAM or port. Faults are two stuck-at
faults on each connected pin of a standard cell, 675,662 in all. A fault is lost when
three-valued propagation, with the reset synchronisers at their inactive value and the other
plain flops unknown, finds that a one-capture test can't activate or observe it, while it can
with all 31 flops scanned. The propagation ignores reconvergence and no pattern generator was
run, so the losses are estimates.

.. list-table::
   :header-rows: 1

   * - flip-flops
     - count
     - fan-in cells
     - fan-out cells
     - faults on the cones' pins, flops included
     - faults lost
   * - reset synchroniser stages
     - 8
     - 21
     - 3,394
     - 27,966
     - 964 (0.14%)
   * - pointer synchroniser stages
     - 20
     - 10
     - 399
     - 2,914
     - 16,220 (2.40%)
   * - handshake flip-flops
     - 3
     - 26
     - 333
     - 3,614
     - 1,533 (0.23%)
   * - all
     - 31
     - 57
     - 3,767
     - 31,764 (4.70%)
     - 18,553 (2.75%)

The reset losses are the reset nets and the paths that only an asserted reset selects. The
pointer losses lie mostly outside the cones. With the synchronised write pointer unknown the
FIFO can't be made to pop, so its 16-word read multiplexer is not observed. Of the handshake
losses, 1,027 are the hold path of the ``rec_`` register slice, whose load enable
``rec_tready || !rec_tvalid`` can't be held low while ``rec_tvalid`` is unknown.

Other patterns can reach these faults, but none has been generated or fault-simulated. A reset
test that asserts each reset pin with ``scan_en`` low and then unloads the chains would cover
the reset paths, and sign-off runs the bench's reset runs on the final netlist. Two more
capture edges would load the pointer synchronisers from the scanned Gray pointers, so that the
FIFO can pop. Strobing the three handshake ports after the capture edge would observe their D
inputs (187 of the 1,533 faults), and one more capture edge would set ``rec_tvalid`` for the
hold path.

Supplies and power
------------------

``VDD`` and ``VSS`` are vertical M9 straps across the whole block height, inside the LEF's
obstruction. Join them from the chip's M9 grid. M8 and M9 inside the block carry power only,
and every signal stays on M1 to M7.

The static IR-drop limit of 2.5% per rail is the block's own share, measured from its M9
straps inward. The chip's grid above them has a share of its own, since the two drops add.
Sign-off takes each 256x64 and 256x32 macro at 1.5 mW and each 64x256 macro at 2.5 mW on top
of their Liberty power. The power on the sustained workload and the drop are estimates,
because the SRAM views are typical only. Both figures are in the last section.

Hand-off views
--------------

``make handoff`` writes the views into ``build/mesarthim_ism/handoff/`` from the final database,
with ``SHA256SUMS``. It runs OpenROAD once for the parasitics, the layout tool once for each
corner's model and once for each mode's constraints, then the two view checks.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - file
     - made by, and what it holds
     - checked against
   * - ``mesarthim_ism.gds``
     - the final stage's merge of the routed DEF with the kit's cell layouts; the SRAMs are
       the kit's empty cells
     - sign-off's DRC and LVS of the same file
   * - ``mesarthim_ism.lef``
     - the layout tool's abstract: the outline, the signal pins on M4 and M5, the supplies on
       M9, and an obstruction on M1 to M9 over the whole block
     - ``scripts/check_handoff_lef.tcl``: size, pin names, count and shapes against the final
       DEF
   * - ``mesarthim_ism.v``
     - the final netlist without fill, decap and tap cells, scan chains included
     - the block side of the model comparison links it, with the SPEF and the constraints;
       ``make equiv`` proves the final database equal to the RTL
   * - ``mesarthim_ism_CORNER.spef``
     - OpenROAD's extraction of the final DEF with the kit's rules and via resistances, as
       sign-off extracts it; the kit has one set of rules, so the four files are the same
     - compared once, byte for byte, with sign-off's extraction of the same layout; only
       the date line differed
   * - ``mesarthim_ism_MODE.sdc``
     - the constraints of mode ``func`` and ``shift`` as sign-off reads them at ``SS_aged``,
       written out whole with ``write_sdc``: port delays with the register at the mean arrival
       as reference pin, exceptions, derates, driving cells and loads
     - not read back by any check
   * - ``mesarthim_ism_CORNER.lib``
     - the layout tool's timing model of ``SS_aged``, ``SS``, ``TT`` and ``FF``, each written in a
       session of its own with the corner's SPEF and the functional constraints less the
       driving cells
     - ``scripts/check_handoff_lib.tcl`` (arcs and their order by corner) and
       ``scripts/check_handoff_timing.tcl`` (each model against the block's own timing)

The SDC files hold the ``SS_aged`` derates: 1.177 late on the SRAMs and 0.95 / 1.07 early on
the standard cells. At ``SS``, ``TT`` and ``FF`` the block uses 1.10 and 0.95, so these files are
slightly pessimistic there.

Timing models
-------------

Each model is one cell, ``mesarthim_ism`` in library ``mesarthim_ism_CORNER``, with setup and
hold tables on every timed input, early and late clock-to-output tables on every output, clock
tree delays, a minimum period and a minimum pulse width on both clocks. Use it as follows.

* Give the model's instance the chip's 5% derates on cell delays (``-cell_delay``, 0.95 early
  and 1.05 late), which a chip-wide derate of 5% already does. The ``SS_aged`` model takes its
  early arcs from the kit's SS views and its late arcs from the aged views, so it needs no
  other derate. The clock-to-output arcs and the
  clock tree delays are written without derates. The setup and hold checks already hold the
  block's own derates (5% on cells and wires, and the SRAM factors), so give the instance no
  ``-cell_check`` derate.
* Each output has two clock-to-output arcs. The one with an ``sdf_cond`` holds the early times,
  which bind the receiver's hold, and the other the late ones.
* No clock uncertainty is inside. Your own applies at the chip level.
* The models were written without driving cells, so every arc starts at the pin. They read the
  clock pin's transition and the output load from their tables.
* Reset pins are checked against their own clock only, as described under Resets.

``make handoff-timing`` compares each model with the block's own timing at its corner, which the
check must match. For each corner it times the block flat in OpenSTA with the delivered netlist
and SPEF and the functional constraints less the driving cells, and then the model alone in a
one-instance netlist with the same clocks and loads and the chip's derates on the instance.
In both runs every input and output gets a port delay of zero against the clock's edge at its
pin and no uncertainty, so that a setup figure is the period less the slack and a hold figure the
negated slack. The check compares every port of each group (``rec_`` data, ``rec_tvalid``,
``rec_tlast``, ``side_tready``, ``ref_tready``, ``scan_out``, ``side_``, ``ref_``,
``rec_tready``, the resets, scan) and the clock tree delays of both clocks, prints the table and
the largest difference, and exits non-zero on an error of more than 2 ps on the side that is
optimistic for the chip, more than 15 ps on the pessimistic side, a missing pin, group or figure,
a check in the model that the block doesn't have, or a line that it can't read. ``make
handoff-timing-bad`` must fail on a model whose ``rec_tvalid`` late arc is scaled by 1.1
(``tests/cases/handoff/scale_arc.tcl``). The target runs under ``make signoff``.

The models agree with the block within 1.3 ps everywhere except the hold of
``rec_tready``, where they ask for several picoseconds more hold than the block needs (figures
in the last section). The layout tool that writes
the models finds shorter early delays than sign-off's timer through the AO32x1 gates on those
paths, two of whose inputs share one net. You lose that hold margin at the chip, but no
violation can hide.

Long-life set-up
----------------

If you time the chip on the same long-life set-up, take these pieces from the block.

* ``make views`` runs ``scripts/derive_views.tcl``, which copies the kit's SS Liberty of the
  LVT, SLVT and RVT flavours (groups AO, INVBUF, OA, SEQ and SIMPLE) into
  ``build/views/SS_aged/``, scales every ``cell_rise`` and ``cell_fall`` table by 1.07 and adds
  ``_aged`` to the library names. The cell names stay the same, so a netlist links to either
  set. Transition tables and timing checks are the kit's.
* The block's constraints set 70 ps maximum transition on the design and on data paths and 45
  ps on clock paths, 5% OCV early and late on cells and wires, and the SRAM derates (1.10 each
  way, times 1.07 late at ``SS_aged``).
* Ageing lengthens only late delays. At ``SS_aged`` the early side of every standard cell is
  the kit's SS delay less 5%, so a timer that reads the aged views on both sides needs an early
  cell derate of 0.95 / 1.07 on the standard cells, as the block's constraints give it and its
  layout stages read it. A timer that reads the kit's SS views as the corner's early side
  keeps 0.95, as the tool that writes the block's timing models does
  (``flow/views_1_3.tcl``).
* The ``core_clk`` trunk, from the pin to the last branch buffers above the leaf clusters, runs
  on M6 and M7 only under a non-default rule of double spacing at the normal width
  (``flow/settings.tcl``, built by ``flow/cts.tcl``). Other clock nets route on M2 to M7.

``make clocks`` runs ``scripts/clock_report.tcl`` at each corner on the final database. It gives
the insertion delay and skew over every ``core_clk`` sink, the 31 SRAM clock pins included, the
worst clock transition, the Vt shares, and the clock wire length on each layer for the trunk,
the leaf clusters and ``dec_clk``, in ``build/mesarthim_ism/final/clock_CORNER.rpt``. The trunk
is the port net and the nets of the trunk buffers above the taps.

The block meets its 45 ps clock transition limit at every pin of both trees: 42.8 ps at
``SS_aged``, at the input of a cluster buffer below the north-east tap. The sign-off
command's clock check, which holds the registers' clock pins to 60 ps at ``TT``, passes too.

The report fails when a trunk net has more than 4.0 um of wire below M6, because there a
trunk net should only reach its pins. Three kinds of net set that allowance.

* A branch net joins its driver and up to four loads. Each pin is reached by a via stack from
  M1 to M6, and where the stacked vias step between tracks they leave short pieces on M2 to M5,
  up to about 0.35 um a pin in the previous layout. Five pins take about 1.8 um.
* A delay buffer abuts the buffer that it feeds, and the router joins the two on M2 across at
  most both cells. For two ``BUFx16f`` cells that is 2 x 1.188 = 2.4 um, and the via stacks at
  its two pins add 0.7 um, 3.1 um in all.
* The port net runs from the M5 pin at the die edge down to the root buffer beside it, which
  took 2.8 um in the previous layout.

The 4.0 um allowance lies 0.9 um above the largest of these. A detour below M6 therefore shows
up on a delay buffer's net once it passes about 1 um, but on a branch net it can reach about
2 um unseen. Where the lane strip's signal wires fill every M6 track that the trunk's rule
needs, the router can take a trunk net down to M4 and M5 for several microns: in this layout
it left 11.6 um on ``core_clk_centre_east``. The flow's trunk stage (``flow/trunk_1_4.tcl``)
routes such a net again on M6 and M7 ahead of the signal wires. The worst trunk net is now
2.4 um, on the delay buffer net ``core_clk_delay_west_north_inner_high_3``.

What the block does not check
-----------------------------

* The chip's clock tree, its balance to the mean arrival, and the relation between the two
  clocks. The block assumes at most 1.05 GHz on ``core_clk`` and 700 MHz on ``dec_clk``.
* Pair-order delivery, the reference stream framing and the reset pulse width. The testbench
  covers them at the block's ports, and the chip must keep to them.
* The wire from your reset sources to the pins against the crossing bound.
* Any SRAM timing, power or drop figure beyond an estimate, since the SRAM views are typical
  only.
* The chip's share of the IR drop, and the drop with the chip's real bumps.
* DRC beyond the windows that sign-off samples (nine draws on the released layout covered 278
  of the 551 windows, about 70% of the area outside the SRAMs; the chip's own DRC of the merged
  GDS must cover the rest, chiefly the routing over the SRAMs), and LVS beyond tracing the metal
  and vias to the cells' pins, because the kit has no LVS deck. ASAP7 has no antenna rules.
* Clock-domain crossings in mode ``shift``.

Figures of the layout
---------------------

These figures are those of the release 1.4 layout: its whole sign-off run, its clock reports
and its ``handoff-timing`` step (``runs/release_1_4.rst``). The die, pins, macro placement and
supply pins are those of release 1.0 (``runs/signoff.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die, pins
     - 281.88 by 187.92 um, 686 signal pins
   * - supply pins on M9
     - 13 a rail, on straps 1.6 um wide at a 21.6 um pitch
   * - power on the workload at ``TT``
     - 174.3 mW, about 250 mA at 0.7 V (estimate)
   * - static IR drop
     - 1.36% on VDD and 1.48% on VSS against 2.5% (estimate)
   * - sign-off slack
     - setup +13.3 ps at ``SS_aged``, hold +11.8 ps at ``FF``
   * - ``core_clk`` trunk below M6
     - 20.7 um in all, at most 2.4 um on one net
   * - largest model difference, ``rec_tready`` hold
     - +6.1, +5.8, +3.8 and +2.4 ps at ``SS_aged``, ``SS``, ``TT`` and ``FF``
   * - largest model difference elsewhere
     - 1.3 ps (``ref_tready`` early clock to output at ``SS_aged``)

.. list-table::
   :header-rows: 1

   * - corner
     - ``core_clk`` mean arrival
     - ``core_clk`` clock tree delay
     - ``dec_clk`` mean arrival
     - ``dec_clk`` clock tree delay
     - slack of the reset bound, ``dec_rst_n`` / ``core_rst_n``
   * - ``SS_aged``
     - 310.5 ps
     - 279.9 to 366.5 ps
     - 176.2 ps
     - 154.5 to 221.6 ps
     - 858.6 / 922.2 ps
   * - ``SS``
     - 300.3 ps
     - 279.7 to 344.5 ps
     - 170.3 ps
     - 154.3 to 208.1 ps
     - 864.3 / 923.3 ps
   * - ``TT``
     - 237.7 ps
     - 217.3 to 265.4 ps
     - 132.5 ps
     - 119.7 to 159.3 ps
     - 892.3 / 932.5 ps
   * - ``FF``
     - 205.1 ps
     - 183.5 to 229.2 ps
     - 112.8 ps
     - 101.2 to 134.5 ps
     - 907.3 / 938.0 ps

The mean arrival is taken from the clock pin, with the block's derates, over every register
but the SRAMs. Sign-off's means are a few ps larger, because its constraints put a
``BUFx4_ASAP7_75t_L`` on each clock pin. The clock tree delays are the block's earliest and
latest insertion over both edges, which the models give within 0.1 ps.
