Run r17: the ECO window route against its neighbours
====================================================

In r16e the ECO stage mended hold in its first round, but the window route
left one corner-spacing marker between a rerouted net and a neighbour held as
special wiring, and rerouting the two nets only moved it. r17 found the cause
and changed how the window holds its neighbours (59e5d21). Every trial ran
on a copy of r16's routed database (``6_2_route.odb`` of fbc5f62, the same
database that r16's two clones wrote byte for byte), with the stage run by
hand (``openroad -exit -no_init flow/eco.tcl``).

Cause
-----

We ran the router's checker (``drt::check_drc`` over a box) on r16e's final
database, with chosen nets converted to special wiring the way the window
holds them:

.. list-table::
   :header-rows: 1

   * - Database and nets held as special wiring
     - Markers in the box
   * - r16e final, none held, box (147, 0.1) to (153, 4.9) um
     - 1, ``_08625_`` against ``net7400`` on M3
   * - the same, ``_08625_`` held (with or without its pins)
     - 1, the same marker with a different box
   * - ``_08625_`` and ``net7400`` rerouted in a window and merged, none
       held, box (141, 50) to (148, 56) um
     - 2, ``_13138_`` and ``_08625_`` against ``clock_group_114``
   * - the same, ``clock_group_114`` held from its path shapes
     - 1
   * - the same, ``clock_group_114`` held with the router's patches too
     - 0

The window session itself reported no marker, and the checker run on the
window's database after routing found none either. The block as merged had
one.

- A wire's path shapes (``dbWirePathItr``) leave out the router's patches
  (``RECT`` in DEF), so a held neighbour lost them. In the first trial,
  **r17e**, the window held them too (6,826 patches in round 1). The stage
  still ended after three rounds with two markers (1,602 s, 6 threads), the
  first again ``_08625_`` against ``net7400`` on M3 at (149.99, 1.92) um.
- With its patches, a special-wiring neighbour hides corner-spacing markers
  from the checker altogether. The router cannot mend what its checker does
  not report.

Fix
---

The router's incremental mode treats a net whose wire is FIXED as a route
that it never rips up, and it checks other routes against it as usual. The
window now keeps the neighbours within 2 um of the touched nets as regular
nets with their pins in the window, their wires written again as FIXED from a
DEF of the window (patches included) and their guides cleared. Neighbours
further off stay special wiring, now with their patches.

.. list-table::
   :header-rows: 1

   * - Window variant, ``_08625_`` and ``net7400`` rerouted, 3 threads
     - Router passes
     - Markers of the merged block in the box
   * - every neighbour FIXED, guides kept
     - stopped (DRT-0222, pins not visited by a guide)
     - -
   * - every neighbour FIXED, guides cleared
     - 2, 6 min each, 815 s in all
     - 0 new
   * - within 2 um FIXED (1,908 nets), the rest special (1,138)
     - 2, 3 min 49 s and 3 min 56 s
     - 0 new
   * - the same, fixed routes cut to the window's tiles
     - 2, 3 min 25 s and 3 min 23 s
     - 0 new

Cutting the fixed routes to the window saved a tenth of the time and leaves
false wire ends in the window, so it was not kept. The marker of
``_13138_`` against ``clock_group_114`` stayed in the box, since neither net
was rerouted in that trial.

The stage on r16's routed database (r17f)
-----------------------------------------

**r17f** ran the ECO stage of 59e5d21 at 6 threads, the thread count of the
proof runs.

.. list-table::
   :header-rows: 1

   * - Round
     - What it did
     - Setup / hold after (ps)
     - Markers
   * - 0
     - extraction, baseline check of the whole die (200 false markers kept
       as the baseline), 333 s
     - +6.4 / -11.6 (shift mode hold -4.9)
     - -
   * - 1
     - 8 delay cells at 6 hold endpoints, 10 cells changed, 18 nets routed in
       a window of 772 tiles (9,998 cells, 1,421 nets held as fixed routes,
       1,516 as special wiring with 3,381 patches); the router went from 58
       violations to 0 in two passes (359 s); measured in 300 s
     - +6.4 / +5.4 (shift mode hold +7.6)
     - 0 new, 0 electrical misses

The stage took 1,146 s, against 1,831 s in r16e (3 threads) and 2,676 s in
r16. It stopped after round 1 with setup and hold met in both modes and no
routing marker.

Sign-off of r17f
----------------

The final stage and ``make handoff`` then ran on r17f's ECO database, and
``signoff run`` at 3 threads with r17f's copy of ``signoff/pending``, which
still held r16e's three marker rows (3,218 s):

.. code-block:: text

   FAIL  routing      6 of 8 items passed
           fail pending/rules/Corner_Spacing/M3: nothing fails under the pending row ...: remove the row
           fail pending/rules/Corner_Spacing/M2: nothing fails under the pending row ...: remove the row
   FAIL  drc          3 of 4 items passed
           fail pending/rule/M2.S.6: nothing fails under the pending row ...: remove the row
   FAIL  rebuilt      2 of 5 items passed
           fail handoff/itp_SS.lib: 14 entries differ from build/handoff/itp_SS.lib:
             itp/squash_next/timing/rise_constraint/values (92.03451 against 77.49939), ...
   SIGNOFF FAIL itp (not signed off): 26 passed; failed: routing, drc, rebuilt

- Routing and drc fail only on the three stale rows: the block has no
  routing or deck marker. 59e5d21 removed the rows.
- The committed timing models came from r16e, whose ECO rounds 2 and 3
  rerouted ``_08625_`` and the clock net ``clock_group_114``. The
  requirements at ``squash_next`` differ by up to 15 ps from r17f's, and the
  abstract and pin order are equal. The views were therefore written again
  from r17f's final database before the proof runs started (r18).
- Every other check passed, with setup +6.4 ps and hold +7.6 ps (sign-off),
  power 100.02 mW, 351,430 um of wire and 5,912 um2 of cell area.
