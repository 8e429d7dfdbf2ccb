Routing and the final layout
============================

Run: ``make final THREADS=8`` after the clock tree. Stage times: clock tree 88 s, routing
69 s (detailed routing 17 s), ECO 11 s, final 6 s, GDS merge 13 s.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (``SS_aged``)
     - TNS
     - hold WNS (worst corner)
     - overflow
     - router violations
     - area um2 (with macros)
   * - placement, ideal clocks
     - +60.9 ps
     - 0
     - 
     - 
     - 
     - 36,471
   * - clock tree, before repair
     - +31.6 ps
     - 0
     - -36.5 ps (``SS_aged``)
     - 
     - 
     - 
   * - clock tree, repaired
     - +14.3 ps
     - 0
     - +25.0 ps (``FF``)
     - 
     - 
     - 37,889
   * - global route, repaired
     - +20.9 ps
     - 0
     - +14.9 ps (``FF``)
     - 0
     - 
     - 
   * - detailed route, extracted
     - +20.0 ps
     - 0
     - +19.3 ps (``FF``)
     - 
     - 0
     - 37,937
   * - ECO round skipped (clean), fill
     - +20.0 ps
     - 0
     - +19.3 ps (``FF``)
     - 
     - 0
     - 

The detailed router went from 924 violations after its first pass to 0 after the fifth.
Hold repair works to a 25 ps margin at ``TT`` and ``FF``, because the sign-off command read
hold about 12 ps worse than the flow at ``FF`` in a first run (7.7 against 19.3 ps). That
margin cost 13,319 hold buffers, most of them on scan-in paths.

Not run in this record: the sign-off command's DRC and LVS, which are in ``signoff.rst``.

Router markers at two scan flops
--------------------------------

Run: the whole sign-off of ``make signoff`` in a fresh clone of commit ``4e311a2``, then the
routed database of that run read again, and ``make final`` at commit ``c2c1fa3``.

The sign-off command's routing check failed on seven M2 markers that the router had left at
the end of routing and of each ECO round (``DRT-9910``, five markers after its last round):

.. code-block:: text

   FAIL  routing      5 of 7 items passed
       fail rules/Lef58EolKeepOut/M2: 6 ... inst:u_lane[8].product[37]$_DFF_P_ and u_lane[8]._1409_ at 230.528 84.618 um
       fail rules/Lef58SpacingEndOfLine/M2: 1 ... at 230.528 84.627 um

Both places are the west edge of an ``SDFHx1`` scan flop, whose D, SE and SI pins are on M2,
with an ``OAI31xp67`` abutting it. The net at the marker ends on the ``OAI31xp67``'s A1 pin,
which has no legal M2 access beside the flop's pins. Taking the two nets' wires up and routing
them again, three times, left the same five markers. Keeping one free site east of every
``OAI31xp67`` from placement on cleared them, but it moved the whole placement and the clock
tree with it (``clock_tree.rst``), so it was dropped. Routing and each ECO round now give the
cells named in the router's markers a free site on both sides, legalize, and route the moved
cells' nets again, up to three times.

.. list-table::
   :header-rows: 1

   * - layout
     - router markers after routing
     - after the ECO rounds
     - sign-off ``routing``
   * - ``4e311a2``
     - 6
     - 5
     - FAIL, 7 markers
   * - ``c2c1fa3``
     - 0 (2 cells set apart)
     - 0
     - in ``signoff.rst``
