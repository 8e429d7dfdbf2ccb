Release 1.2: the testbench's gaps closed
========================================

Release 1.2 keeps the release 1.1 design and layout and closes the gaps that the release 1.1
records list in its testbench, before the bench is locked. Only one RTL line changes, an
assertion. The bench, the case generator and the reference model change, and the interface
specification now states the behaviour that the new checks hold the design to. The sources are
patches on release 1.1 in ``release_1_2/``; ``make r12-source`` applies them in
``build/release_1_2``. Bench figures below come from the release 1.2 bench at commit
``b4c47d5`` (``make r12-source``, then the 12 runs), unless a line names another run.

Decision-loop check across a core reset
---------------------------------------

``decision_loop`` in ``ism_consolidate`` looked back five unstalled cycles with ``$past``, and
so saw cycles from before a core reset. It now also needs ``loop_history``, a count of the
unstalled cycles since the reset's release that saturates at five, so it judges a loop only
when all five cycles lie after the release. It is not loosened: the planted fault
``late_predictor`` (the predictor's valid one unstalled cycle late, a loop one cycle over its
budget) fires it in ``workload`` and ``reset_core``.

``reset_core`` now resets at every delay from 96 to 111 core cycles after a pair record, 100 to
103 included, each reset alone, in mid-traffic, with an access in the first cycle after it.

.. list-table::
   :header-rows: 1

   * - bench of release 1.2, delays 96 to 111
     - result
   * - release 1.1 RTL (old assertion)
     - fails at delay 100: ``Assertion failed in ism_tb.dut.u_consolidate.decision_loop``
   * - release 1.2 RTL
     - ``BENCH PASS``, 19 core resets
   * - release 1.2 RTL with ``late_predictor``
     - fails in ``workload`` at 4.2 us and ``reset_core`` at 0.58 us, on ``decision_loop``

The counter drives nothing but the assertion, so synthesis removes it. ``make r12-netlist``
compares the synthesized release 1.2 netlist with release 1.1's by file: they are equal, byte
for byte (429,464 lines). ``make r12-netlist-bad`` shows the comparison failing on the release
1.0 netlist.

Decisions inside a stall
------------------------

No run of release 1.1 decided a pair while scoring stalled. ``hover`` now fills the output
buffer, holds it at its edge with ``rec_tready`` high one cycle in 131, and runs 14 small
pictures back to back among its own, with two status 3 and two status 4 pictures. A probe
bench (not the sign-off bench, since it reads the design's internals) counted the cycles
stalled around each event, offset 0 being the first cycle of ``decide_valid`` or the picture
record:

.. list-table::
   :header-rows: 1

   * - ``hover``
     - events
     - -3
     - -2
     - -1
     - 0
     - +1
     - +2
     - +3
   * - frame decisions
     - 71
     - 0
     - 0
     - 0
     - 0
     - 0
     - 38
     - 38
   * - field decisions
     - 188
     - 0
     - 0
     - 0
     - 0
     - 0
     - 65
     - 65
   * - first decision after a picture end
     - 17
     - 0
     - 0
     - 0
     - 0
     - 0
     - 13
     - 13
   * - picture records
     - 18
     - 13
     - 13
     - 13
     - 0
     - 0
     - 16
     - 16

Offsets -3 to +1 of a decision are never stalled, in any run, and can't be: ``score_en`` falls
only the cycle after a record is written (``ism_format``), pair records are 112 unstalled
cycles apart, and a picture record comes at least 110 unstalled cycles before the next
decision. ``make r12-stall-proof`` proves it (3 minutes):

.. list-table::
   :header-rows: 1

   * - proof
     - what it shows
     - result
   * - ``prove``, k-induction on ``ism_consolidate``
     - in a stalled cycle ``decide_valid``, ``pair_cost_valid`` and the last round's valids
       are low, and a copy of ``pair_cost`` loaded every cycle equals it wherever
       ``cost_sum`` reads it
     - pass, under the two assumptions below
   * - ``format``, on ``ism_format``
     - assumption 1: ``score_en`` falls only the cycle after ``rec_valid``
     - pass
   * - ``window``, on ``ism_window``
     - assumption 2: pairs start at least 112 unstalled cycles apart, and round q ends 16q+19
       cycles after its pair starts
     - pass
   * - ``format_weak``, ``window_weak``, ``no_schedule``, ``no_enable``,
       ``weak_picture_end``, ``cost_no_schedule``
     - the same proofs on a planted fault or without an assumption
     - each fails, as it must

The three faults of the cost logic therefore change no output, and are listed as equivalent:
the stall gate of ``cost_sum`` removed, the stall gate of ``pair_cost_valid`` removed, and
``pair_cost`` loaded every cycle (``tests/cases/release_1_2/equivalent/``). Each passed all 12
runs. The step from the invariant to the first two faults is by reading their one-line
changes, and the third is proven on a hand-written copy of its changed line.

The reference port's early acceptance
-------------------------------------

With the reference stream offered as a DMA offers it, valid as soon as it has data, the port
takes a header and at most the two beats after it before the header is compared with a side
picture. The bench's port monitor counted, over the 12 runs, 75 headers that waited for their
picture start, and never more than three beats taken ahead of it:

.. list-table::
   :header-rows: 1

   * - situation
     - beats taken ahead of the picture start, header included
   * - back-to-back pictures
     - 3 in every run where the stream is ahead
   * - first header after a decoder reset
     - 3 (seven times), 1 (once)
   * - first header after a core reset
     - 3 (twelve times), 2 (twice)
   * - a core reset while such beats are held
     - 3 held at the fall (``reset_core``, twice); they are discarded, and the vector DMA
       starts again at the header
   * - a decoder reset while such beats are held
     - 3 held at the fall (``reset_dec``, three times); they stay and are used after the
       release, with no beat more taken

No beat was lost or matched to another picture. The behaviour is now specified exactly in
the interface specification (Matching), and the RTL is unchanged, so the layout is kept. The
vector DMA can be verified against a fixed rule, at most three beats ahead, which is as
exact as holding ``ref_tready`` low, while an RTL change would have reopened the closed
layout for a behaviour that loses nothing. The monitor fails a fourth beat taken before the
header's picture start, and the planted fault ``ref_one_more`` (a fourth buffer entry) fails
``workload`` and ``queue`` with ``reference beat taken early``. A run whose cases set the
flag fails if no header after the first waited with three beats, so that a stream held back
again is noticed.

Planted faults and doctored cases
---------------------------------

``make r12-bench-bad`` runs every line of ``tests/cases/release_1_2/faults.txt``: each planted
fault of the RTL, or doctored case of the generator, must make its run fail with its own
message. All 25 did in the clean-checkout run of ``b4c47d5``. The sign-off configuration also plants
``late_predictor`` and ``ref_one_more`` (its ``faults`` check).

Release 1.2 sign-off
--------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit ``b4c47d5`` took
5,502 s and exited 0. Every own check passed, among them::

    r12-layout-same: PASS the release 1.2 DEF and GDS are those of release 1.1, byte for byte
    r12-netlist: PASS the release 1.2 netlist is the release 1.1 netlist, byte for byte (429464 lines)
    bench_faults: PASS the bench failed on each of the 25 planted faults and doctored cases
    STALL PROOFS PASS
    check_swept: PASS the except list holds exactly the swept gates
    clock_report: every target met at SS_aged

and the sign-off command's verdict was::

    PASS  frozen       3 of 3 items passed, 80 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       2 of 2 items passed, 68 s
    SIGNOFF PASS mesarthim_ism_1_2: 30 passed; not applicable: antenna, rebuilt, levels, record

with setup +12.24 ps at ``SS_aged``, hold +8.13 ps, cell area 13,587 um2 and power 173.85 mW,
the release 1.1 figures. ``record`` was not applicable because the run wrote the release 1.2
rows of ``signoff.csv``.

The sign-off command refuses a ``[frozen]`` start that is the final layout itself. The release
1.2 layout is the release 1.1 final layout, copied, so the table compares it with the release
1.1 final netlist (ports, netlist and clock tree), and ``make r12-layout-same`` compares the DEF
and GDS byte for byte.

Release run
-----------

``signoff run signoff/mesarthim_ism_1_2.toml --release`` at commit ``78d9cfa``, in the same
clone after the record commit (1,315 s), gave::

    SIGNOFF PASS mesarthim_ism_1_2: 31 passed; not applicable: antenna, rebuilt, levels

with ``lock``, ``record``, ``frozen``, ``goals`` and ``faults`` among the 31. Commit ``78d9cfa`` is
tagged ``release-1.2``; the commits after it change only records.

CI rehearsal
------------

``.ci/run`` in a fresh clone of ``b4c47d5``, with an empty ``HOME`` and ``THREADS=8``, printed
``ci: all steps passed`` after 4,204 s (70 minutes). It ran beside the sign-off run above, so
both shared the machine's 15 cores. That is past the aim of 30 minutes: the flow at full size
builds release 1.0 and then the release 1.1 ECO, which takes most of the time.
