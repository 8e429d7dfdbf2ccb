Equivalence of the flow's netlists
==================================

Runs: ``make equiv equiv-bad`` on the placed database, then on the final database, inside a
CI rehearsal in a fresh clone at commit ``d99079d`` (``make ci THREADS=4``, 19
minutes for the whole of CI).

.. list-table::
   :header-rows: 1

   * - netlist
     - result
     - time
   * - placed
     - equivalent
     - 36 s
   * - final (routed, filled)
     - equivalent
     - 52 s
   * - final with one AND gate turned into OR (``tests/cases/equiv/and_to_or.sed``)
     - difference proven, exit 1
     - 163 s

The proof holds ``scan_en`` at 0, takes ``scan_out`` off both sides, leaves glitches on clocks
and resets unchecked (two asynchronous clocks), and compares the SRAMs at their pins.

In these runs the unknown values of the reference were taken as don't care. The next section
gives the reason and the change that removed it.

Defined array reads and unknown values taken as free
----------------------------------------------------

Synthesis of the frozen RTL (``2727eb8``) warned that eight reads by index can pass the last
entry of a three- or six-entry array: ``ism_candgen.sv`` line 156, ``ism_refwin.sv`` lines 76
and 77, and ``ism_window.sv`` lines 221, 232 (two arrays), 518 and 585. Synthesis warns once for
each array, and the same arrays are read by pointer in a few more places.

The bank and skid pointers never reach 3, and the reference index of the candidate generator
rests at 6 between pairs, where the rescaler drops what it reads. The reference still gave each
such read an unknown value, which the proof took as don't care, so a netlist could give any
value there and pass. With unknown values free instead, the proof of the frozen RTL found no
relation between the registers and gave no answer.

Every read of those arrays in ``ism_refwin`` (skid buffer head), ``ism_window`` (bank tags,
vector and energy words) and ``ism_candgen`` (reference vectors) now goes through a case whose
default is the last entry. A pointer of 3 reads entry 2, and reference indices 6 and 7 read entry
5. In-range indices read what they read before. Synthesis gives none of these warnings now, and
the equivalence job takes every unknown value as free, with no don't-care setting left. The
unknown values that the reference still holds cannot reach a compared point (see
``tools/README.rst``).

All runs below used 4 threads, the RTL of commit ``d445843`` and the equivalence job of commit
``94341cb``. Most ran on the working copy just before those commits, which differed only in two
comments of the RTL, and synthesis at ``d445843`` gives the same netlist byte for byte.
Synthesis ran with ``make BUILD=FOLDER THREADS=4 synth`` in a build folder of its own, and each
proof with ``tools/equiv.sh`` on that netlist, with the settings that the Makefile gives. The
frozen RTL was synthesized the same way in another folder for the first column.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen RTL
     - defined reads
   * - warnings of reads past the end
     - 8
     - 0
   * - cells (``cells_by_unit.txt``)
     - 62,016
     - 61,737
   * - cell area
     - 8,357.9 um2
     - 8,306.4 um2
   * - synthesis estimate of the core clock
     - missed by 82 ps
     - met with 7 ps to spare
   * - die at 62% from the floorplan script's sizing (not run)
     - 282.96 by 190.08 um, 53,785 um2
     - the same
   * - proof of the synthesized netlist, unknown values free
     - no answer, 594 s
     - equivalent, 25 s at ``d445843`` (35 s before)
   * - the same with the first AND gate turned into OR
     - not run
     - no answer, 779 s

The core height steps by 2.16 um, so 51.5 um2 less cell area leaves the die where it was.

With the changed RTL, sign-off's ``lock``, ``design``, ``bench`` and ``coverage`` checks pass
(``signoff run ... --only lock,design,bench,coverage -j 4``): all 12 bench runs pass, the pair
takes 112 cycles, and coverage is 99.06% of lines (1,371 of 1,384) and 98.78% of branches (648
of 656). The 13 lines and 8 branches left uncovered are as many as before. The four-state reset check
(``tools/xcheck.sh``) passes, and fails as it must on ``unreset_tlast.patch``.

What failed or stayed open:

- The negative case ``and_to_or.sed`` gives no answer (exit 2) on the new netlist, where
  ``make equiv-bad`` wants a proven difference. Its first AND gate now decodes
  ``issue_slot[3:2] == 0`` in the window store, and the checker finds no run that brings a
  picture row into scoring within 900 s, with unknown values free, as don't care, or with both
  resets named. The same change on an AND gate of the formatter (``u_format._05424_``) is
  proven different in 484 s, at the write enable of an output SRAM. The case needs a gate that a
  short run exposes.
- The layout in the build folder was made from the frozen RTL and was not rebuilt. Its
  synthesized netlist against the new RTL gives no answer in 811 s, so ``make equiv`` needs the
  layout rebuilt first.
- The placed and final netlists of the new RTL were not proven, because the layout flow was not
  run.

Two proofs through the placed netlist
-------------------------------------

The clock tree stage now copies each clock gate whose registers spread over more than 50 um,
and the proof of the final netlist against the RTL gave no answer (757 to 764 s, with and
without ``cloned_gates: allow``). It reported 3,702 registers without a partner, about all the
gated ones. The same proof on the database right after the tree, before any repair, gave no
answer in 779 s, and on a tree built without gate copies it passed in 24 s, so the copies were
the cause. Reading the gates as enables (``clock_gates: as_enables``) gave no answer either
(758 s).

``make equiv`` now proves the placed netlist equal to the RTL, and the final netlist equal to
the placed one register by register (``tools/equiv_layout.sh``), where both sides keep the
register names of synthesis and the copies can be paired. Runs with 4 threads on the layout of
the working copy just before commit ``1ae673e`` (``make equiv equiv-bad THREADS=4``). The whole
run at ``95350b5`` repeated both proofs (22 s and 5 s).

.. list-table::
   :header-rows: 1

   * - proof
     - netlists
     - result
     - time
   * - placed against RTL (mode ``replace``, unknown values free)
     - placed
     - equivalent
     - 21 s
   * - final against placed (registers paired)
     - final
     - equivalent
     - 5 s
   * - placed against RTL, ``swap_outputs.sed`` (two record outputs swapped)
     - placed
     - difference proven
     - 723 s
   * - final against placed, ``and_to_or.sed``
     - final
     - difference proven
     - 8 s

Without ``clock_gates: as_enables`` the layout proof passed too, but on a changed netlist it
ended with no answer (exit 2) instead of a proven difference, because the gate copies had no
partner; with it both changed netlists are proven different. The pass line names what it
lets off: glitches on clocks and resets, and the power-up of the gate copies.

The AND-gate case against the RTL stayed open (``equiv-bad-deep`` in ``signoff/pending``, closed in the next section): a
proof that must bring a picture row into scoring to see it gives no answer within 900 s. The
swap of two record outputs needs a whole pair to reach the output and was proven in 723 s, near
that budget.

Registers paired by name
------------------------

The AND-gate case gave no answer against the RTL because that proof freed the registers. It had to find the
relation between them and then show a difference by a run from power-up, and the changed gate (``_4997_``, the
issue-slot decode) shows only once a picture row is scored. On the placed netlist of the release layout (built from
``95350b5``) it gave no answer in 771 s (2 threads, exit 2), with no relation found between the registers.

Synthesis keeps the RTL's register names, so the proof now pairs the registers one to one by name. It claims more
than before, because every register's next state must equal its partner's in every state, and the changed gate is
then a difference at the registers and SRAM pins that it feeds, found without any run. Making the names meet takes
a renaming of the reference's registers and of the netlist's flops, a rewriting of the reference so that each
register stores the complement, as the library's flops do, and unknown values for the 32 bits that synthesis
removed as unused (``tools/README.rst`` gives the details). None of these changes what the reference computes, and
the unknown values are free in the proof, so a bit that a compared point needed would fail it. Unknown values of the
reference stay free, ``scan_en`` is held at 0 and ``scan_out`` is taken off, as before.

Runs of ``tools/equiv.sh`` with 3 threads on a copy of the release layout, with the script, job and renaming of commit
``22f789a`` (run from copies of these files just before the commit):

.. list-table::
   :header-rows: 1

   * - netlist
     - registers paired
     - registers free (previous job)
   * - placed
     - equivalent, 43 s
     - equivalent, 22 s (whole run at ``95350b5``)
   * - placed, ``and_to_or.sed``
     - difference proven (exit 1), 31 s
     - no answer (exit 2), 771 s
   * - placed, ``swap_outputs.sed``
     - difference proven (exit 1), 33 s
     - difference proven, 723 s (layout of ``1ae673e``)
   * - synthesized
     - equivalent, 22 s
     - equivalent, 35 s (``d445843``)

The proof itself takes 6 to 15 s of these times, and the rest goes to writing the netlist, the reference and the
renamed copies. ``make equiv-bad`` now runs the proof against the RTL on both changed netlists, and the AND-gate row
is gone from ``signoff/pending``. CI gains about 30 s for the new case and loses about 11 minutes on the swapped
outputs.

Along the way, pairing with the registers as written failed in three ways, each with no answer: no register paired
by name while the reference's registers carried numbers, unrelated registers were merged when the complement was
allowed instead of rewritten, and a difference was not taken as proven while one-bit registers drove one-bit wires.

The layout proof, unchanged, was run on the same layout too: the final netlist equals the placed one (5 s), and
``and_to_or.sed`` in the final netlist is proven different (7 s). Every command of ``make equiv`` and ``make
equiv-bad`` was thus run on this layout, with the Makefile's settings.

What was not run: the two targets through make itself, since the runs above used a copy of the release layout
outside the build folder, and the proof on a layout of a later commit.
