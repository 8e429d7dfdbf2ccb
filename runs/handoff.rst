Hand-off views and their timing models
======================================

Run: ``make BUILD=DIR THREADS=4 -o DIR/final/final.gds handoff handoff-timing handoff-timing-bad``
with the scripts of commit ``366e2e6``, on a copy ``DIR`` of the routed database of the previous
outline, the one that sign-off run ``full2`` passed at commit ``0d6c815``. The copy keeps its
stage fingerprints. The checkout's RTL and make include had changed since that database was
built, so the fingerprints alone would have rebuilt it from synthesis, and ``-o`` holds the
final GDS as it is. ``handoff`` took about 2 minutes and ``handoff-timing`` 9 to 10 minutes,
almost all in the four flat OpenSTA sessions. Two runs gave the same tables.

What was wrong with the views
-----------------------------

**The parasitics were the layout tool's.** Its extraction of the final database gave 8.6%
more capacitance and 1.7% less resistance than sign-off's, and the same timing session read
setup at ``SS_aged`` as +20.0 ps with it against +24.9 ps with sign-off's file. Sign-off runs
OpenROAD's extractor on the final DEF after setting the kit's via resistances. The hand-off now
does the same in an OpenROAD step of its own, and its SPEF equals sign-off's file from run
``full2`` byte for byte, but for the date line. The kit has one set of rules, so one
extraction is written under the name of each corner.

**The reset crossings became checks.** The constraints bound each reset pin's path into the
other clock's synchroniser by 952 ps and check no hold there. The model writer leaves out
exceptions that name ``-to``, and says so in its log, so every model checked ``core_rst_n``
against ``dec_clk`` and ``dec_rst_n`` against ``core_clk``, setup and hold, as if they were
synchronous inputs. The model sessions now cut the check arcs of those two first stages
(``set_disable_timing -from CLK -to D``), and the integration notes give the bound's slack from
the pin to the chip as a budget.

**Half the derates were missing.** The model writer keeps the constraints' derates in the setup
and hold checks but not in the clock-to-output arcs or the clock tree delays. Compared with the
block, the ``SS_aged`` model's late clock-to-output was 20 to 31 ps short and its early one 20 to
29 ps long, which is the 5% of those paths. The integration notes now tell the chip to give the
instance its 5% cell-delay derates and no check derate, and the comparison applies exactly that.

**The constraints needed the environment.** The hand-off copied the SDC, which reads its mode
and corner from the environment and sources the sign-off command's SDC procedures. It now
writes one standalone file for each mode with ``write_sdc`` at ``SS_aged``, port delays with
their reference pins and the driving cells included. The models still come from a copy without
driving cells.

The comparison
--------------

``scripts/check_handoff_timing.tcl`` times the block flat in OpenSTA with the delivered netlist
and SPEF, then the model alone in a one-instance netlist with the same clocks and loads, both
with zero port delays from the clock edge at the pin and no uncertainty, and compares every port
and the clock tree delays. Its limits are 2 ps on the side that is optimistic for the chip and
15 ps on the pessimistic side. Lines from the ``SS_aged`` run:

.. code-block:: text

   check_handoff_timing: SS_aged rec_data    max           core_clk   482.97   483.48    +0.58  rec_tdata[107]
   check_handoff_timing: SS_aged ref_tready  min           core_clk   566.52   565.98    -0.54  ref_tready
   check_handoff_timing: SS_aged rec_tready  hold          core_clk   140.59   151.23   +10.64  rec_tready
   check_handoff_timing: SS_aged resets      bound         core_clk   833.54        -        -  slack of the bound from the pin
   check_handoff_timing: SS_aged core_clk    insertion_max core_clk   293.58   293.50    -0.12  rise
   check_handoff_timing: SS_aged largest difference +10.64 ps (rec_tready hold core_clk at rec_tready); limits 2.0 ps optimistic, 15.0 ps pessimistic
   check_handoff_timing: FF largest difference +7.27 ps (rec_tready hold core_clk at rec_tready); limits 2.0 ps optimistic, 15.0 ps pessimistic

.. list-table::
   :header-rows: 1

   * - corner
     - largest difference
     - largest elsewhere
   * - ``SS_aged``
     - +10.64 ps, hold of ``rec_tready``
     - +0.58 ps, late clock-to-output of ``rec_tdata[107]``
   * - ``SS``
     - +9.83 ps, hold of ``rec_tready``
     - +0.54 ps, late clock-to-output of ``rec_tdata[125]``
   * - ``TT``
     - +9.74 ps, hold of ``rec_tready``
     - -0.43 ps, early clock-to-output of ``ref_tready``
   * - ``FF``
     - +7.27 ps, hold of ``rec_tready``
     - -0.34 ps, early clock-to-output of ``ref_tready``

The ``rec_tready`` difference is pessimistic for the chip. The layout tool, whose timer writes the
models, gives the AO32x1 gates on these paths a shorter early delay than OpenSTA does (23.1
against 38.1 ps on ``u_format._07806_``, whose inputs A2 and A3 share one net). The rest is table
interpolation at the 5 fF load and stays under 0.6 ps.

The previous hand-off's models, run through the same comparison against the same block timing,
failed at ``SS_aged``:

.. list-table::
   :header-rows: 1

   * - figure at ``SS_aged``
     - previous hand-off
     - this run
   * - failures
     - 14
     - 0
   * - reset checks against the other clock
     - 4, which the block doesn't have
     - none
   * - ``ref_tready`` late clock-to-output
     - -14.05 ps
     - +0.43 ps
   * - ``ref_`` hold
     - -10.52 ps
     - -0.20 ps
   * - ``core_clk`` clock tree delay
     - -5.39 ps
     - -0.12 ps

Most of the previous errors came from the layout tool's parasitics, and they were optimistic.

The check was seen to fail on bad input. ``make handoff-timing-bad`` scales the late
``rec_tvalid`` arc by 1.1 and gets
``rec_tvalid max core_clk 453.99 499.97 +45.98 rec_tvalid FAIL over 15.0 ps``. By hand, a line
that it can't read in the block's figures, a model file that doesn't exist and a pin that the
block lacks each stopped it with exit 1.

What was not checked
--------------------

The SDC files are not read back by any check. The comparison covers mode ``func`` only, and not
the models' minimum period and pulse width. The netlist is written from the same database as
the final netlist, whose equivalence ``make equiv`` proves, but it was not proven itself. The
cause of the ``rec_tready`` difference was traced on two gates only. All figures are of the
previous layout and will change with the new outline.

At the 3:2 outline
------------------

Run: ``make handoff handoff-timing`` inside ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a
fresh clone of commit ``95350b5``, on the layout that it rebuilt. Every model agrees with the
block within the limits. The largest difference at each corner is still the hold check of
``rec_tready``, on the pessimistic side:

.. code-block:: text

   check_handoff_timing: SS_aged largest difference +5.43 ps (rec_tready hold core_clk at rec_tready); limits 2.0 ps optimistic, 15.0 ps pessimistic
   check_handoff_timing: SS largest difference +5.43 ps (rec_tready hold core_clk at rec_tready); limits 2.0 ps optimistic, 15.0 ps pessimistic
   check_handoff_timing: TT largest difference +3.39 ps (rec_tready hold core_clk at rec_tready); limits 2.0 ps optimistic, 15.0 ps pessimistic
   check_handoff_timing: FF largest difference +2.39 ps (rec_tready hold core_clk at rec_tready); limits 2.0 ps optimistic, 15.0 ps pessimistic
   check_handoff_timing: SS_aged core_clk    insertion_max core_clk   338.84   338.78    -0.06  fall
   check_handoff_timing: FF      core_clk    insertion_max core_clk   220.76   220.75    -0.03  rise

Against the previous outline (+10.64 ps at ``SS_aged``, +7.27 ps at ``FF``) the ``rec_tready``
difference halved. Every other difference is at most 0.72 ps (``rec_tdata[242]`` late clock to
output at ``SS_aged``). The figures for the chip are in the
integration notes.

After the clock transition fix
------------------------------

Run: ``make handoff handoff-timing`` inside ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a
fresh clone of commit ``c2c1fa3``, on the layout that it rebuilt with the repeated spine
(``clock_tree.rst``). Every model agrees with the block within the limits, and the largest
difference at each corner is again the hold check of ``rec_tready``, on the pessimistic side:

.. code-block:: text

   check_handoff_timing: SS_aged largest difference +5.24 ps (rec_tready hold core_clk at rec_tready); limits 2.0 ps optimistic, 15.0 ps pessimistic
   check_handoff_timing: SS largest difference +5.26 ps (rec_tready hold core_clk at rec_tready); limits 2.0 ps optimistic, 15.0 ps pessimistic
   check_handoff_timing: TT largest difference +3.30 ps (rec_tready hold core_clk at rec_tready); limits 2.0 ps optimistic, 15.0 ps pessimistic
   check_handoff_timing: FF largest difference +2.37 ps (rec_tready hold core_clk at rec_tready); limits 2.0 ps optimistic, 15.0 ps pessimistic
   check_handoff_timing: SS_aged core_clk    insertion_max core_clk   372.10   372.09    -0.04  rise
   check_handoff_timing: FF      core_clk    insertion_max core_clk   228.04   228.04    +0.01  rise

Every other difference is at most 0.74 ps (``ref_tready`` late clock to output at
``SS_aged``; 0.66, 0.50 and 0.43 ps at ``SS``, ``TT`` and ``FF``). The insertion delays rose by
33 ps at ``SS_aged`` and 7 ps at ``FF`` with the spine's new stage; the integration notes give
the new figures.

With the 12 ps ECO setup margin
-------------------------------

Run: ``make handoff handoff-timing`` inside ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a
fresh clone of commit ``1c0831f``. Every model agrees with the block within the limits, with the
same largest differences as on the layout of ``c2c1fa3``:

.. code-block:: text

   check_handoff_timing: SS_aged largest difference +5.24 ps (rec_tready hold core_clk at rec_tready); limits 2.0 ps optimistic, 15.0 ps pessimistic
   check_handoff_timing: SS largest difference +5.26 ps (rec_tready hold core_clk at rec_tready); limits 2.0 ps optimistic, 15.0 ps pessimistic
   check_handoff_timing: TT largest difference +3.29 ps (rec_tready hold core_clk at rec_tready); limits 2.0 ps optimistic, 15.0 ps pessimistic
   check_handoff_timing: FF largest difference +2.36 ps (rec_tready hold core_clk at rec_tready); limits 2.0 ps optimistic, 15.0 ps pessimistic
   check_handoff_timing: SS_aged core_clk    insertion_max core_clk   374.44   374.43    -0.05  rise
   check_handoff_timing: FF      core_clk    insertion_max core_clk   227.48   227.49    +0.01  fall

Every other difference is at most 0.74 ps (``ref_tready`` late clock to output at
``SS_aged``). The latest insertion rose by 2.3 ps at ``SS_aged`` where the extra ECO rounds
rerouted a leaf net, and fell by 0.6 ps at ``FF``.
