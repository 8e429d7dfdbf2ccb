Mutants and coverage
====================

Runs: ``signoff run signoff/mesarthim_ism.toml --only mutants`` and ``--only coverage`` at 14
lanes, on the bench of commit ``4e8b3e6`` and then with the cases added after it.

.. list-table::
   :header-rows: 1

   * - bench
     - all modules (bar 26 of 30)
     - control logic (bar 14 of 20)
   * - twelve runs as first written (12 lanes)
     - 23 of 30
     - 18 of 20
   * - with ``queue`` and ``reset_sweep``
     - 24 of 30
     - 19 of 20
   * - with the directed cases below
     - 28 of 30
     - 19 of 20

The survivors of the second row got better tests, each seen to fail on its mutant and pass on
the design:

* reference rows that arrive 0 to 32 cycles later than the one before (``edges``) catch a
  median predictor that fires one cycle early (``consolidate.sv:582``);
* reference vector words equal to the number of the waiting picture (``errors``) catch a
  header match that ignores the header code (``refwin.sv:148``);
* framing errors landing at every distance from the last pair of a row (``errors``) catch
  the count of pairs in flight (``pairs_in_flight``);
* a third picture whose reference row must be accepted while the first is scored
  (``queue``, with the new deadline check) catches a matcher stuck on queue entry 2
  (``context.sv:148``).

Three mutants still survive. None of them changes a port in any run, and the sections below
give what was proven about each.

* ``own_done`` stuck at 1 (``ism_candgen``, survivor 18): proven to change nothing, and no run
  reaches the state in which it acts;
* ``upd_ended`` bit 0 stuck at 1 (``ism_context``, survivor 19): proven to change nothing;
* ``push`` inverted for ``next_has_left`` (``ism_consolidate``, survivor 97, control draw): proven
  to change nothing.

The earlier reading of ``own_done``, that a stall could let a fetched pair start up to two
cycles early, does not hold for the design as it is. The section below gives the reason.

Pair starts and ``own_done``
----------------------------

The interface specification now states when a pair starts (Flow control and ordering, Pair
starts): after the pair before it, with its row ready and its own and scaled reference vectors
in. The pairs of one row start exactly ``16 * ceil(96 / LANES)`` scoring cycles apart. The
generator writes that figure for the built lane count (112 cycles at 14 lanes) into each case
(``control.hex`` word 11), and the testbench holds every two consecutive pair records of a row
that appear on an idle ``rec_`` to that spacing. The twelve runs check 3,985 such pairs (1,190 in
``workload``, none in ``hover``, whose buffer is never empty). A build with
``tests/cases/mutants/late_fetch.sed``, which fetches the sources a round late, fails
``workload`` at its second pair (119 cycles instead of 112), and the design passes all twelve
runs (``signoff run ... --only bench``: 16 of 16 items, 14 s, pair time 112 cycles).

The new check does not catch ``own_done``, and no port test can. Stuck at 1, the mutant lets a
pair start as soon as its six scaled reference vectors are in, without waiting for its own
vectors. The own vectors are read as soon as the window's vector memory is free of broadcast
reads, so while scoring runs they are in 3 or 4 cycles after the fetch starts, and the scaled
reference vectors after 11. A stall holds the own read back only while a broadcast read is
waiting in its register. A stall starts when a record enters the output buffer, which
happens in the first round of a pair (positions 0 to 13 in the twelve runs) or while scoring is
idle. A pair's sources are only fetched from the third round of the pair before it on, or
while scoring is idle, and then no broadcast read is waiting. So the own vectors are always
in first.

Simulation agrees. A build that reports every cycle in which scoring runs, the six scaled
vectors are in and the own vectors are not found none in the twelve runs, nor in 653 variants
of the cases with random ``side_`` and ``ref_`` pacing and random ``rec_tready`` segments, 432
stalls among them, all of which passed. The variants were run outside the repository and are
not kept.

Proofs of the survivors
-----------------------

The equivalence check (``tools/mutant_equiv.sh``, results in ``tools/README.rst``) gave no
verdict on any of the three. At a unit's own ports it finds a difference for each, because
the inputs are free there: ``ism_context`` receives two picture starts with no picture end
between them, ``ism_consolidate`` sees its pair column change within a pair, and
``ism_candgen`` sees its own vectors arrive late. The neighbouring units never do either of
the first two, and the third is the case above. For the whole block it finds no relation
between the registers in 541 to 859 s.

The mutants are therefore argued by properties of the unmutated design, proven with
SymbiYosys on the whole block with the SRAMs as free black boxes and the FIFO's decoder side
cut (``tests/cases/mutants/props.sby``). Each property says that the mutated logic only ever
writes the value that the design writes anyway. The only assumption is that both resets are
held for the first six cycles, after which they are free.

.. list-table::
   :header-rows: 1

   * - mutant
     - property
     - engine
     - result
     - planted fault, which must fail
   * - ``upd_ended``
     - a picture end for a queue entry other than 0 finds entry 0 ended
     - property directed reachability
     - proven, 6 s
     - ``index_kept.sed``, the entry being received keeps its index when the queue pops: found
       at step 79 in 78 s
   * - ``next_has_left``
     - at each median, the flag as the mutant loads it equals the flag as written
     - k-induction, depth 10, with lemmas
     - proven, 3 s
     - ``left_inverted.sed``, the left neighbour is taken for the first pair of a row only:
       found at step 29 in 3 s; ``column_moving.sed``, consolidation sees the column of the
       position being issued: found at step 148 in 58 s
   * - ``own_done``
     - the six scaled reference vectors are never in before the own vectors
     - k-induction, depth 10, with lemmas
     - proven, 4 s
     - ``own_late.sed``, the own vectors are read only while no pair is being issued: found at
       step 79 in 5 s

Neither of the two properties was inductive alone. Property directed reachability had not closed
them on the whole block (1,800 s and 900 s). With the planner cut as below it proved the left
property in 904 s and gave no answer on the own property in 25 minutes. Both rest on the fixed distance between a pair's last position
and the events that follow it, so ``props.sv`` states that distance as lemmas, which are proven
together with the property. Each lemma is inductive over one scoring cycle, which matters
because a stall repeats a state for any number of cycles.

.. list-table::
   :header-rows: 1

   * - lemma
     - statement
   * - ``marks_early``, ``one_mark``
     - mark m of a pair's last position (four stages, three lane delays, two reduction steps,
       the decision and the decided-row write) is seen only while the next pair has issued at
       most m positions, and at most one mark is in flight
   * - ``in_flight``
     - the pairs in flight are the pair being issued, once it has passed position 0, plus the
       pair whose decision is still marked
   * - ``vote_wait``, ``vote_early``, ``record_early``
     - a picture record, and every record entering the formatter, falls within the first 13
       positions of a pair or while none is issued
   * - ``room_kept``
     - while scoring runs, the output buffer holds at most 120 records with the one being
       written, so scoring stops only in the cycle after a record enters
   * - ``own_fetching``, ``own_late_in_pair``
     - an own read waits only in the fetch state, and only from position 43 of a pair on
   * - ``own_not_held``, ``own_soon``, ``own_second``, ``own_arrives``, ``own_counted``
     - a stall never holds the own read, which therefore ends within two cycles of the fetch,
       while the scaled vectors need eleven
   * - ``reads_counted``, ``reads_idle``
     - the scaled count plus the reads in flight equals the reads issued, and all six are done
       outside the fetch state
   * - ``median_early``, ``flag_kept``, ``shadow_kept``, ``pushed_phase``
     - the median of a pair fires by its position 10, before the next pair can replace the
       pair column, and both flags then equal the column's test
   * - ``phase_first`` to ``fresh_done``
     - the reads of the decided row above end by position 4, held back at most once by the
       decided-row write, and their data are taken by position 6

For these two tasks the planner's view of the queue head, the window bank tags and the
reference store is cut, so that it may start rows, pairs and picture ends in any cycle. That
only adds behaviour, so the proofs hold for the design, and the planted faults are reached in a
short bounded search. The proofs were also run without those cuts and passed in 4 s and 3 s
(outside the target). Planted faults are searched with the property alone, without the lemmas,
to step 200 by ``scripts/mutant_props.sh`` (``FAULT_DEPTH``; to step 100 before the change below).

``column_moving.sed``, the earlier planted fault for ``next_has_left`` (consolidation sees the
column of the position being issued), needs the first pair of a second row. The search on the
word-level model with an SMT solver reached step 115 in 49 minutes without a counterexample, so
it stood as a listed miss. ``scripts/mutant_props.sh`` now searches the planted faults of the
``left`` and ``own`` tasks with ABC's ``bmc3`` on the bit-level model, to step 200 by default,
which finds ``column_moving.sed`` at step 148 in 58 s, and ``make mutant-proofs`` runs it with
the other planted faults. The ``ended`` task keeps the SMT search, since the proof tools'
converter of bit-level traces stops with an internal assertion on that task's trace.

A counterexample counts only once the simulator of the proof tools has replayed its trace on the
prepared model and an assertion of the property fails there; the script names that assertion
and the number of steps. The replay was seen to fail on a bad input: a copy of the script that
cuts the ``column_moving.sed`` trace to its first 140 steps before the replay stopped with
``the counterexample did not replay to a failing assertion`` and exit 2, where the whole trace
replays to ``u_prop_left_flag.left_same``.

Without the planner cuts (the model that the proofs also passed on), ``bmc3`` found
``left_inverted.sed`` at step 128 in 67 s, but that trace could not be replayed: the trace
converter stopped with the same internal assertion, and the simulator's replay of the bit-level
trace crashed. It therefore counts for nothing. On the same uncut model ``bmc3`` gave no answer
within an hour for ``column_moving.sed`` (it had reached step 246) or for ``own_late.sed``
(step 148), so the planted faults stay checked on the cut models only. These searches ran by
hand in copies of the script's working folders with the cuts removed (02:49 to 03:49 on 23
December), and are not part of ``make mutant-proofs``.

The ``upd_ended`` proof, which took 11 s on the files of commit ``e6d3080``, gave no answer
within 300 s on the files of commit ``527711d`` (RTL and proof files unchanged since) and within
900 s in a run of the target. Its task now lets the queue pop in any cycle, which again only
adds behaviour and takes the planner and the window out of its cone, and it is proven in 5 s.

``make mutant-proofs`` runs the three proofs, the four planted faults and the equivalence check
on ``tests/cases/mutants/left_valid.sed`` (a planted fault in ``ism_consolidate``, found as a
difference at frame 10 in 14 s). ``MUTANT_OUT`` names its output folder. The k-induction proofs,
the lemmas and the new planted faults are in commit ``ce6503a`` and the free queue pops in commit
``315b045``, on the RTL of commit ``d445843``, unchanged since; the search by ``bmc3``, the
replay and ``column_moving.sed`` in the target are in commit ``9efd3d8``. The table gives the
figures of ``make mutant-proofs`` in a fresh clone of commit ``9efd3d8``, which passed in 2
minutes 51 seconds (5 minutes 55 seconds at commit ``315b045``, with the SMT search and three
planted faults). CI runs the target since commit ``f875015``; the rehearsal at commit
``3ae7ed9`` passed it (``signoff.rst``).

Mutant score after the new check
--------------------------------

``signoff run signoff/mesarthim_ism.toml --only mutants -j 3`` on the bench of ``51b3f88``
gives the same score as before the check, 28 of 30 (with 2 others proved equivalent by the
command) and 19 of 20 in control logic, with the same three survivors, in 287 s.

Coverage over the twelve runs: 99.0% of lines (1,314 of 1,327) and 98.7% of branches (618 of
626). What remains is mostly the output buffer moving two records in one cycle, and default
case arms (``coverage/uncovered.txt`` of the run).
