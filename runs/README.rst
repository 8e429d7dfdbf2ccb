Runs
====

Each row is a run that decided something. Setup slack is at ``SS_aged`` in mode ``func``, in ps,
and hold slack at the worst of ``SS_aged``, ``SS``, ``TT`` and ``FF``; placement runs use ideal
clocks and estimated wires, later runs extracted wires. Area is the standard-cell area without
macros or fill.
The records beside this file give the paths, the diagnosis and what followed.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area um2
     - record
   * - first synthesis, 12 lanes
     - before ``56961d7``
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 55,522 cells
     - ``synthesis.rst``
   * - synthesis, 12 and 14 lanes
     - ``56961d7``
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 57,329 / 62,016 cells
     - ``synthesis.rst``
   * - placement, 14 lanes
     - ``5a531b2``
     - placement
     - +60.9
     - 0
     - not timed
     - 
     - 
     - 14,247
     - ``placement.rst``
   * - clock tree, 14 lanes
     - ``9a116bc``
     - clock tree
     - +14.3
     - 0
     - +25.0
     - 
     - 
     - 15,665
     - ``clock_tree.rst``
   * - routing and final layout
     - ``9a116bc``
     - GDS
     - +20.0
     - 0
     - +19.3
     - 0
     - 0
     - 15,713
     - ``route.rst``
   * - whole sign-off, first
     - ``9a116bc``
     - sign-off
     - -3,371 (shift)
     - 
     - +7.7 (sign-off)
     - 0
     - 0
     - 
     - ``signoff.rst``
   * - CI rehearsal in a fresh clone
     - ``d99079d``
     - GDS, equivalence
     - +20.0
     - 0
     - +19.3
     - 0
     - 0
     - 
     - ``equivalence.rst``
   * - whole sign-off, second (SIGNOFF PASS)
     - ``0d6c815``
     - sign-off
     - +24.9
     - 0
     - +17.9 (sign-off)
     - 0
     - 0
     - 15,441
     - ``signoff.rst``
   * - CI rehearsal as ``.ci/run``, empty HOME, 8 threads
     - ``ab04669``
     - GDS, hand-off, equivalence
     - +20.0
     - 0
     - +19.3
     - 0
     - 0
     - 
     - 13 minutes, every step passed
   * - floorplan attempt 1 at the 3:2 outline, two-high spine over a lane strip
     - ``6d4ed55``
     - global route
     - -102.3
     - -1,880
     - 
     - 1 track
     - 
     - 14,299
     - ``floorplan.rst``
   * - floorplan attempt 2 (kept), spine along the south edge
     - ``68894b9``
     - global route
     - -0.2
     - -0.6
     - 
     - 1 track
     - 
     - 14,300
     - ``floorplan.rst``
   * - area and hold before recovery, new RTL and clock tree
     - ``cae3308``
     - GDS
     - +21.2
     - 0
     - +18.4
     - 0
     - 0
     - 16,312
     - ``repair_area.rst``
   * - area and hold after recovery, one ECO round
     - working copy before ``1ae673e``
     - GDS
     - +15.7
     - 0
     - +10.4
     - 0
     - 0
     - 13,408
     - ``repair_area.rst``
   * - sign-off slack, clocks, electrical on that layout
     - working copy before ``1ae673e``
     - sign-off, three groups
     - +14.3 (sign-off)
     - 0
     - +10.1 (sign-off)
     - 
     - 
     - 
     - ``repair_area.rst``: slack passed, electrical failed on 43 pins
   * - equivalence in two proofs through the placed netlist
     - ``1ae673e``
     - equivalence
     - 
     - 
     - 
     - 
     - 
     - 
     - ``equivalence.rst``
   * - whole sign-off at the 3:2 outline, first (``make signoff``, fresh clone)
     - ``b410791``
     - sign-off
     - +13.8 (sign-off)
     - 0
     - +9.3 (sign-off)
     - 0
     - 0
     - 13,150
     - ``signoff.rst``: failed parasitics, power, drop and electrical
   * - whole sign-off at the 3:2 outline, second (SIGNOFF PASS, recorded)
     - ``95350b5``
     - sign-off
     - +15.8 (sign-off)
     - 0
     - +9.3 (sign-off)
     - 0
     - 0
     - 13,150
     - ``signoff.rst``; the clock report failed (clock transition)
   * - CI rehearsal as ``.ci/run`` in a fresh clone, empty HOME, 8 threads
     - ``6c0a7db``
     - GDS, hand-off, equivalence
     - +15.4
     - 0
     - +9.3
     - 0
     - 0
     - 
     - 24 minutes, every step passed
   * - release run (``signoff run --release``, SIGNOFF PASS)
     - ``fc33540`` (``release-1.0``), layout of ``95350b5``
     - sign-off
     - +15.8 (sign-off)
     - 0
     - +9.3 (sign-off)
     - 0
     - 0
     - 13,150
     - ``signoff.rst``
   * - clock tree fixes with the spine at 160 nm (working tree, dropped)
     - after ``527711d``
     - final, flow timing
     - +6.5 (flow)
     - 0
     - +9.9 (flow)
     - 0
     - 
     - 
     - ``clock_tree.rst``: 48.0 ps clock transition at the centre buffers
   * - spine repeated above the window SRAMs
     - ``ab9a93a``
     - final, flow timing
     - +3.5 (flow)
     - 0
     - +8.2 (flow)
     - 0
     - 5 (router)
     - 
     - ``clock_tree.rst``: 42.4 ps clock transition
   * - whole sign-off after the clock fix (``make signoff``, fresh clone)
     - ``4e311a2``
     - sign-off
     - +3.4 (sign-off)
     - 0
     - +8.2 (sign-off)
     - 0
     - 7 (routing)
     - 13,397
     - ``signoff.rst``, ``route.rst``: failed routing only
   * - free site beside every ``OAI31xp67`` (working tree, dropped)
     - after ``4e311a2``
     - final, clock report
     - +6.7 (flow)
     - 0
     - +10.1 (flow)
     - 0
     - 0
     - 
     - ``clock_tree.rst``: tree reshuffled, 66.0 ps clock transition
   * - whole sign-off, cells at router markers set apart (SIGNOFF PASS, every own check, recorded)
     - ``c2c1fa3``
     - sign-off
     - +3.7 (sign-off)
     - 0
     - +8.2 (sign-off)
     - 0
     - 0
     - 13,397
     - ``signoff.rst``; ``make signoff`` exit 0
   * - release run (``signoff run --release``, SIGNOFF PASS, 29 passed)
     - ``3ae7ed9`` (``release-1.0``), layout of ``c2c1fa3``
     - sign-off
     - +3.7 (sign-off)
     - 0
     - +8.2 (sign-off)
     - 0
     - 0
     - 13,397
     - ``signoff.rst``
   * - CI rehearsal as ``.ci/run`` in a fresh clone, empty HOME, 8 threads
     - ``3ae7ed9``
     - GDS, hand-off, equivalence, mutant proofs
     - 
     - 
     - 
     - 
     - 0
     - 
     - 25 minutes, every step passed
   * - whole sign-off, ECO setup margin 12 ps (SIGNOFF PASS, every own check, recorded)
     - ``1c0831f``
     - sign-off
     - +12.4 (sign-off)
     - 0
     - +8.2 (sign-off)
     - 0
     - 0
     - 13,397
     - ``signoff.rst``; ``make signoff`` exit 0
   * - release run (``signoff run --release``, SIGNOFF PASS, 29 passed)
     - ``65443f6`` (``release-1.0``), layout of ``1c0831f``
     - sign-off
     - +12.4 (sign-off)
     - 0
     - +8.2 (sign-off)
     - 0
     - 0
     - 13,397
     - ``signoff.rst``
   * - CI rehearsal as ``.ci/run`` in a fresh clone, empty HOME, 8 threads
     - ``65443f6``
     - GDS, hand-off, equivalence, mutant proofs
     - 
     - 
     - 
     - 
     - 0
     - 
     - 24 minutes, every step passed
   * - release 1.1 ECO on the release 1.0 layout (try 8; slew, goal and equiv failed)
     - ``12376f3``
     - ECO, timing rounds, final
     - +8.5
     - 0
     - +8.1
     - 
     - 0
     - 13,578
     - ``eco.rst``
   * - release 1.1 ECO with held-wire routing (try 12, working tree)
     - ``280b501``
     - ECO, eight timing rounds, final
     - +11.3 (sign-off)
     - 0
     - +8.1 (sign-off)
     - 
     - 0
     - 
     - ``eco.rst``
   * - release 1.1 ``make signoff`` in a fresh clone, recorded (SIGNOFF FAIL on grid; own clock report fails)
     - ``d2979c8``
     - sign-off
     - +11.3 (sign-off)
     - 0
     - +8.1 (sign-off)
     - 
     - 0
     - 13,587
     - ``eco.rst``
   * - release 1.1 trunk spacing kept in routing, timing rounds varied (try 13, uncommitted scripts)
     - ``b94c8ea``
     - ECO, timing rounds
     - -452 to +11.7 (flow), none converged
     - 
     - 
     - 
     - 
     - 
     - ``eco.rst``
   * - release 1.1 ``make signoff`` in the clone updated, recorded (SIGNOFF PASS 29; own clock report fails)
     - ``b94c8ea``
     - ECO, sign-off
     - +11.3 (sign-off)
     - 0
     - +8.1 (sign-off)
     - 
     - 0
     - 13,587
     - ``eco.rst``
   * - release 1.1 trunk clearance after the timing rounds (try 14, working tree)
     - ``603e357`` to ``c9732cd``
     - ECO, timing rounds, clearance
     - +12.3 (flow)
     - 0
     - +8.1 (flow)
     - 
     - 0
     - 
     - ``eco.rst``
   * - release 1.1 ``make signoff`` in a fresh clone, recorded (SIGNOFF PASS 28, every own check passes)
     - ``c9732cd``
     - ECO, sign-off
     - +12.2 (sign-off)
     - 0
     - +8.1 (sign-off)
     - 
     - 0
     - 13,587
     - ``eco.rst``
   * - release 1.1 release run (``signoff run --release``, SIGNOFF PASS 30), tagged ``release-1.1``
     - ``fca90fe``
     - sign-off
     - +12.2 (sign-off)
     - 0
     - +8.1 (sign-off)
     - 
     - 0
     - 13,587
     - ``eco.rst``
   * - release 1.2 ``make signoff`` in a fresh clone, recorded (SIGNOFF PASS 30, every own check passes)
     - ``b4c47d5``
     - sign-off, release 1.1 layout
     - +12.2 (sign-off)
     - 0
     - +8.1 (sign-off)
     - 
     - 0
     - 13,587
     - ``release_1_2.rst``
   * - release 1.2 CI rehearsal (``.ci/run``, 4,204 s)
     - ``b4c47d5``
     - ECO, GDS
     - 
     - 
     - 
     - 
     - 0
     - 
     - ``release_1_2.rst``
   * - release 1.2 release run (``signoff run --release``, SIGNOFF PASS 31), tagged ``release-1.2``
     - ``78d9cfa``
     - sign-off
     - +12.2 (sign-off)
     - 0
     - +8.1 (sign-off)
     - 
     - 0
     - 13,587
     - ``release_1_2.rst``
   * - release 1.3 ECO, cones from the release 1.1 synthesized netlist (stopped)
     - ``9d7c9eb``
     - timing round 2
     - -364.3 (across the clocks)
     - 
     - +1.1
     - 
     - 0
     - 
     - ``release_1_3.rst``
   * - release 1.3 ECO, cones matched by values on the layout's netlist (proof failed)
     - ``31f2ad9``
     - final
     - +5.5
     - 0
     - +8.1
     - 
     - 0
     - 
     - ``release_1_3.rst``
   * - release 1.3 ECO, cones down to register outputs and ports, and whole sign-off of the dev build (all but ``record`` pass)
     - ``84af823``
     - sign-off
     - +5.7 (sign-off)
     - 0
     - +8.1 (sign-off)
     - 
     - 0
     - 13,696
     - ``release_1_3.rst``
   * - release 1.3 ``make signoff`` in a fresh clone, recorded (SIGNOFF PASS 30; ``r13-handoff`` passes after its mend)
     - ``84af823`` to ``6be7d4f``
     - sign-off
     - +5.7 (sign-off)
     - 0
     - +8.1 (sign-off)
     - 
     - 0
     - 13,696
     - ``release_1_3.rst``
   * - release 1.3 release run (``signoff run --release``, SIGNOFF PASS 31), tagged ``release-1.3``
     - ``63b3ca1``
     - sign-off
     - +5.7 (sign-off)
     - 0
     - +8.1 (sign-off)
     - 
     - 0
     - 13,696
     - ``release_1_3.rst``
   * - release 1.3 CI (``.ci/run`` on landing): stopped at its limit of 10,800 s in the bench's planted faults
     - ``935242f``
     - release 1.3 ECO, GDS
     - 
     - 
     - 
     - 
     - 
     - 
     - ``release_1_4.rst``
   * - release 1.4 layout run on the release 1.3 sources, dev build (own clock report fails: 11.6 um of trunk below M6)
     - ``8b83484``
     - final
     - +12.9
     - 0
     - +7.5
     - 0
     - 0
     - 
     - ``release_1_4.rst``
   * - release 1.4 with the trunk stage and the repair rounds after it, and whole sign-off of the dev build (all but ``record`` pass)
     - ``e5c1657``
     - sign-off
     - +13.3 (sign-off)
     - 0
     - +11.8 (sign-off)
     - 0
     - 0
     - 13,587
     - ``release_1_4.rst``
   * - release 1.4 CI rehearsal (``.ci/run``, 4,796 s beside other runs)
     - ``e5c1657``
     - GDS
     - +13.2
     - 0
     - +11.8
     - 0
     - 0
     - 
     - ``release_1_4.rst``
   * - release 1.4 ``make signoff`` in a fresh clone, recorded (SIGNOFF PASS 29, every own check passes)
     - ``e5c1657``
     - sign-off
     - +13.3 (sign-off)
     - 0
     - +11.8 (sign-off)
     - 0
     - 0
     - 13,587
     - ``release_1_4.rst``
   * - release 1.4 release run (``signoff run --release``, SIGNOFF PASS 30), tagged ``release-1.4``
     - ``d246eaf``
     - sign-off
     - +13.3 (sign-off)
     - 0
     - +11.8 (sign-off)
     - 0
     - 0
     - 13,587
     - ``release_1_4.rst``
