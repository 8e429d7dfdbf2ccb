Release 1.4: the release 1.3 design in one layout run
=====================================================

Release 1.4 lays out the release 1.3 RTL, constraints and bench afresh with the release 1.0
flow, from synthesis to GDS, so that CI builds the released layout in one flow run. Nothing
changes at the ports: the records are those of release 1.3, bit for bit. Figures below come
from the runs that each paragraph names.

Why a new layout
----------------

Release 1.3 is an ECO on the release 1.2 layout, which is itself the release 1.1 ECO on the
release 1.0 layout. CI has to prove the released layout's final netlist equal to its RTL, so
it built all three: release 1.0 (about 30 minutes at ``THREADS=8``), the release 1.1 ECO
(about 80 minutes: its cone copy takes 22 and its twelve held-wire timing rounds 55) and the
release 1.3 ECO (about 21), with their checks. The CI run of release 1.3 was stopped at its
limit of 10,800 s while it ran the planted faults of the bench, one of its last steps, so
release 1.3 did not land.

A fresh run of the release 1.0 flow on the release 1.3 sources takes about 40 minutes to GDS.
The die comes out the same: the floorplan sizes the core from the netlist's area in steps of
2.16 um, and the release 1.3 netlist (8,357 um2 of cells, 955 um2 more for scan) stays inside
the release 1.0 step (core 278.64 by 185.76 um, die 281.88 by 187.92 um). The pins are spread
by the same rules on the same die, so the abstract keeps every pin where it was.

Synthesis
---------

``make r14-synth`` synthesizes the release 1.3 RTL with the release 1.0 synthesis script and
the release 1.3 constraints, with the 400 ps bound on the picture cost adders that release 1.1
set for synthesis alone (``constraints/mesarthim_ism_1_4_synth.sdc``): 62,491 cells, 13,100
flops. Both proofs take the final netlist back to this RTL (below).

The layout run
--------------

The release 1.0 stages run unchanged in ``build/release_1_4`` with the release 1.3
constraints, which give the early side of ``SS_aged`` the kit's SS delays through the early
derate of 0.95 / 1.07 on the aged views. Dev build (``make r14-final THREADS=8``):

.. list-table::
   :header-rows: 1

   * - stage
     - setup at ``SS_aged``
     - hold, worst corner
     - other
   * - placement (ideal clocks)
     - +4.12 ps
     - 
     - 68% of the core, 16 chains (14 of 777 or 778 flops, 2 of 1,094)
   * - clock tree, repaired
     - +37.51 ps
     - +10.02 ps (``FF``)
     - 
   * - global route, repaired
     - -7.56 ps
     - -2.39 ps (``FF``)
     - no overflow
   * - detailed route
     - 
     - 
     - 0 router violations
   * - repair rounds on the extraction
     - +26.53, -56.03, +0.60, +12.90 ps
     - -0.48, +9.31, +7.51, +7.51 ps
     - 63, 30, 5, 0 limit misses; round 4 clean

The setup of round 2 fell to -56.03 ps because round 1's slew repair laid three RVT
``BUFx2`` on the long wire from ``u_candgen.cand_vector[225]`` into lane 8, at 37 to 74 ps a
stage. Round 2 repaired it by sizing, and round 3 ended 0.6 ps short of the 12 ps margin
that the rounds keep, so round 4 ran and was clean.

Trunk wire below M6
-------------------

The own clock report of that layout failed one target: the trunk net
``core_clk_centre_east`` had 11.6 um of wire below M6, where pin access takes at most 4.0 um
(``clock_report: FAIL no trunk net has over 4.0 um of wire below M6``). Between x 161.8 and
166.7 um the lane strip's signal wires filled every M6 track that the trunk's rule needed
(double spacing), and the router jogged the trunk down to M4 and M5 there. The release 1.0
layout had 3.3 um at most on any net, a thin margin that this placement did not keep.

``flow/trunk_1_4.tcl`` is a stage on the routed database. It finds every trunk net (the port
net and the nets of the trunk buffers above the taps, as the clock report counts them) with
more than 4.0 um below M6, takes its wires off, keeps it to M6 and M7 and routes it first, so
that it pushes the signal wires aside (the router's own commands for this are in the hook
``tools/route_first.tcl``), and fails unless every trunk net then keeps to pin access with no
router violation. It writes its database as the routing stage does, in
``build/release_1_4/trunk``, and the release 1.0 repair rounds and final stage then run there:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - trunk stage
     - ``core_clk_centre_east`` from 11.8 to 0.3 um below M6 by the stage's own count, 0 router
       violations
   * - repair rounds on the extraction
     - setup +13.21, +13.21, +13.21 ps, hold +9.32 ps; 2, 1, 0 limit misses (the pushed wires
       reached 72.5 and 71.6 ps of slew); round 3 clean

The same stage run without the hook, as a router without those commands would run it, routed
the net again like any other and left 8.9 um below M6; the stage failed as it must::

    trunk: FAIL core_clk_centre_east still has 8.9 um below M6
    Error: trunk_1_4.tcl, 96 trunk: 1 trunk nets over 4.0 um below M6, 0 router violations

The routed picture ``runs/routed_1_4.png`` comes from ``make -o
build/release_1_4/trunk/final/final.gds BUILD=build/release_1_4/trunk picture-routed`` on the
dev build.

Own checks
----------

On the dev build (``make -k r14-check r14-gate r14-clocks r14-scan r14-xcheck r14-equiv
r14-equiv-bad r14-early r14-handoff``, then ``make r14-mutant-proofs``), every own check
passed::

    check_floorplan: PASS starting utilization 61.4% is 62% within one point
    gate final: PASS setup slack 13.213        (func, SS_aged; no limit miss at any corner)
    clock_report: PASS insertion delay 368.1 ps is at most 380 ps
    clock_report: PASS no trunk net has over 4.0 um of wire below M6, which pin access takes at most
    SCAN PASS 16 chains, 13069 flops
    xcheck: PASS                               (release 1.3 RTL and the final netlist)
    equiv: PASS, placed.odb equals the RTL, 179 s
    equiv_layout: PASS, final.odb equals placed.odb, 14 s
    check_handoff_timing: the SS_aged model agrees with the block   (and SS, TT, FF)
    mutant_props: PASS, ended proven / left proven / own proven   (on the release 1.3 RTL)

The failing forms failed as they must: the floorplan check on a turned macro, both proofs on
the AND gate turned into an OR gate, the stage gate on negative slack and the planted faults
of the mutant proofs. ``signoff run --early`` on the placed DEF passed (lock, placement,
exceptions, constrained, sdc). The largest timing model differences are the hold of
``rec_tready`` (+6.11, +5.82, +3.75 and +2.36 ps at ``SS_aged``, ``SS``, ``TT`` and ``FF``,
pessimistic for the chip) and 1.26 ps elsewhere (``ref_tready``'s early clock to output at
``SS_aged``).

The mutant proofs had run on ``rtl/`` only, the release 1.0 RTL, whose consolidation unit
lacks the picture cost of release 1.1. ``scripts/mutant_props.sh`` now takes the sources from
``RTL_DIR``, and ``make r14-mutant-proofs`` runs them on the release 1.3 RTL: the three
survivors of the bench (``own_done``, ``upd_ended`` bit 0 and ``push`` for
``next_has_left``) change nothing there either, and each planted fault is found.

Sign-off
--------

The whole run of ``signoff run signoff/mesarthim_ism_1_4.toml`` on the dev build, beside
other runs (53 minutes), passed every check but ``record``, which needs the rows that the
clean-checkout run writes (``runs/signoff.csv has no row for mesarthim_ism_1_4``):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - setup slack at ``SS_aged``, func
     - +5.66 ps
     - +13.25 ps
   * - hold slack, worst corner (``FF``)
     - +8.13 ps
     - +11.85 ps
   * - setup slack in ``shift``
     - +574.4 ps
     - +592.4 ps at ``SS_aged``
   * - timed endpoints
     - 71,197
     - 71,215
   * - cell area
     - 13,696 um2
     - 13,587 um2
   * - power on the workload at ``TT``
     - 173.88 mW
     - 174.26 mW (estimate)
   * - static IR drop, VDD / VSS
     - 
     - 1.36% / 1.48% (estimate)
   * - cells after synthesis
     - 62,568
     - 62,491
   * - wire length
     - 865,236 um
     - 813,470 um
   * - clock insertion at ``SS_aged`` (own report), skew
     - 374.8 ps, 43.8 ps
     - 368.1 ps, 32.8 ps

The worst setup path is the one that round 2 of the repair rounds had mended, from
``u_candgen.cand_vector[225]`` to ``u_lane[8].diff_x[42]``.

Clean-checkout run
------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran in a fresh clone of ``e5c1657`` with an
empty build folder, in one unbroken run of 7,664 s (15:15 to 17:23 UTC, beside the CI
rehearsal and the dev build's sign-off for its first hour). It built the release 1.3 sources
and the release 1.4 layout, and every own check passed::

    gate final: PASS setup slack 13.212 ... (both modes, four corners, no limit miss)
    clock_report: PASS no trunk net has over 4.0 um of wire below M6, which pin access takes at most
    SCAN PASS 16 chains, 13069 flops
    equiv: PASS, placed.odb equals the RTL, 95 s
    equiv_layout: PASS, final.odb equals placed.odb, 9 s
    check_handoff_timing: the FF model agrees with the block   (and SS_aged, SS, TT)
    mutant_props: PASS, ended proven / left proven / own proven
    bench_faults: PASS the bench failed on each of the 25 planted faults and doctored cases
    bench_faults: PASS the bench failed on each of the 3 planted faults and doctored cases
    STALL PROOFS PASS

and the sign-off command's verdict was::

    PASS  faults       4 of 4 items passed, 183 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mesarthim_ism_1_4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

``make`` exited 0. The figures are those of the dev build, to the last digit (setup
+13.253 ps, hold +11.847 ps, 71,215 timed endpoints, cell area 13,587.5 um2, power 174.258 mW).

CI
--

CI now runs the reset check on its planted fault, the release 1.4 flow to GDS, the floorplan
and scan check and its failing form, the stage gates, the clock reports, the scan shift, the
four-state reset check of the release 1.3 RTL and the final netlist, ``signoff run --early``
on the placed DEF, both equivalence proofs and their failing forms, the release 1.3 bench,
coverage and mutants through ``signoff``, the mutant proofs on the release 1.3 RTL and the
stall proofs. The planted faults of the bench and the hand-off views run in ``make signoff``.

``.ci/run`` in a fresh clone of ``e5c1657``, with an empty ``HOME`` and ``THREADS=8``, printed
``ci: all steps passed`` after 4,796 s (80 minutes). It shared the machine's 15 cores with the
dev build's whole sign-off and with the clean-checkout run below for most of that time. The
flow took 52 minutes of it (synthesis 1, placement 3, clock tree and routing 17, repair rounds
22, the trunk stage, its rounds and the final stage 9), the own checks, both proofs and the
bench, coverage and mutants 15, and the mutant and stall proofs 12. That is past the aim of 30
minutes and far inside the 180 that CI may take; release 1.3's CI did not finish in 180.

What was not run
----------------

* The release 1.3 layout, its ECO scripts and the release 1.1 ECO scripts were not run again
  here; they are unchanged and run at tag ``release-1.3``.
* CI was rehearsed on a shared machine only, so its time alone is not measured.

Release run
-----------

``signoff run signoff/mesarthim_ism_1_4.toml --release`` at commit ``d246eaf``, in the same
clone after the record commit and alone on the machine (2,863 s), gave::

    PASS  faults       4 of 4 items passed, 141 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mesarthim_ism_1_4: 30 passed; not applicable: frozen, antenna, rebuilt, levels

with ``lock`` among the 30. Commit ``d246eaf`` is tagged ``release-1.4``; the commits after it
change only records.
