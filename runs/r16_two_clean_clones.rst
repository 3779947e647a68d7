Run r16: make signoff from two clean clones of fbc5f62
=====================================================

Two fresh clones of fbc5f62 were started at 18:46 with ``make signoff
THREADS=6``, side by side, and were left alone to the end:

- ``r16a`` at ``/var/cache/itp-r16a``, in the login environment;
- ``r16b`` at ``/var/cache/itp-r16b``, with ``env -i`` and only ``PATH``, an
  empty ``HOME``, ``TMPDIR``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE``
  set, as ``.ci/run`` does.

fbc5f62 differs from r15's commit in the macro clock buffer (BUFx24 in place
of BUFx12), the ECO stage's merged-block check (7924b51) and the order of
``make signoff``, which now writes the hand-off views first.

Tree stage trial
----------------

Before the clones started, three variants of the tree stage ran on one placed
database and were measured with the placement estimate at SS:

.. list-table::
   :header-rows: 1

   * - Variant
     - Latest sink (ps)
     - Skew (ps)
   * - BUFx12 macro buffers (r15's flow)
     - 347.4, a target macro's clock pin
     - 65.4
   * - BUFx24 macro buffers
     - 345.9, a record-table flop
     - 63.4
   * - BUFx24, and each group driver sized to its group's flop count
     - 355.6
     - 68.5

Sizing group drivers was meant to delay the small groups, which held the
earliest sink in r15. Binned by group size, the sinks spread over the same
45 ps in every bin, so the spread comes from the levels above the groups,
and the weaker drivers only made the full groups later. That variant was
dropped, and BUFx24 was committed.

Stages
------

Both clones printed the same figures at every stage. Times are r16a's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
     - Figures
   * - Synthesis
     - 18:48
     - 36,103 cells, SLVT 0%
   * - Floorplan and power grid
     - 18:50
     - the frozen 231.66 x 154.44 um core
   * - Placement with scan chains
     - 19:01
     -
   * - Clock tree
     - 19:06
     - 734 group drivers on ``clk``, three levels; 2,783 hold buffers
   * - Global route
     - 19:16
     - no overflow; 126 more hold buffers; setup met, hold +0.8 ps
   * - Detailed route
     - 21:06
     - 6,590 s; markers 13,781, 1,253, 729, 19, 1, 1, 0
   * - ECO, round 0
     - 21:08
     - extracted: setup +6.4 ps, hold -11.6 ps (``func`` at FF)
   * - ECO, round 1
     - 21:15
     - 8 delay cells at 6 hold endpoints, 18 nets rerouted; setup +6.4 ps,
       hold +5.4 ps; the merged-block check found 200 markers
   * - ECO, rounds 2 and 3
     - 21:45
     - 102 and 88 nets rerouted for those markers; 114 and 110 markers; the
       stage took 2,676 s
   * - Final views and GDS
     - 21:51
     -
   * - Hand-off views
     - 21:54
     - GDS, abstract, netlist, SPEF, three timing models, two SDC files
   * - Sign-off
     - 22:24
     -

Identical results
-----------------

Both clones gave byte-identical ``1_synth.v``, ``4_place.odb``,
``5_cts.odb``, ``6_2_route.odb`` and ``6_final.odb``, and the same sign-off
verdict, failures and figures.

Sign-off
--------

SIGNOFF FAIL in both clones: 23 checks passed, and ``routing``, ``drc``,
``lvs`` and ``parasitics`` failed.

- Three nets of ECO delay cells are open (``eco_hold_1_1_net10476``,
  ``eco_hold_1_3_net10478``, ``eco_hold_1_4_net10479``). They were created
  before incremental global routing started, got no route guide, and the
  window router left them unrouted without a message. ``lvs``, ``routing``
  and ``parasitics`` name the same three nets.
- ``routing`` also found 23 spacing markers on M2 to M4, and ``drc`` 10
  ``M2.S.6`` and 13 ``M3.S.6``. They lie on nets that rounds 2 and 3 routed
  again.

Those rounds were spent on false markers. The check of the merged block
covered nearly the whole die, because the hold endpoints are spread over
it, and the router's checker reported 200 markers there. The detailed route
had ended with none, and the same check on ``6_2_route.odb`` gave the same
200. Of them, 152 lie within 0.05 um of the lines x or y = 17.946 + 23.94 k
um, which look like the checker's tile edges; the other 48 were not placed.
Each was found again in a box of 6 um round it, so that box check, which had
cleared every false marker on a small test block, does not separate them on
this block.

Other figures (both clones):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, worst over modes and corners
     - +6.3 ps
   * - Hold, worst over modes and corners
     - +7.9 ps
   * - slack, electrical, gatesim
     - 42 of 42, 13 of 13, 24 of 24
   * - mutants
     - 28 of 30 and 20 of 20
   * - Power (workload)
     - 100.02 mW
   * - Static IR drop
     - 1.79% (12.5 mV)
   * - Die area
     - 36,616 um2 (goal at most 36,617)
   * - Signal wire
     - 351,457 um
   * - Cell area
     - 5,912.0 um2

Project checks
--------------

Every project check passed in both clones. The clock report on the extracted
final database:

.. list-table::
   :header-rows: 1

   * - Clock and corner
     - Latest sink, r15 (ps)
     - Latest sink, r16 (ps)
     - Skew, r15 (ps)
     - Skew, r16 (ps)
   * - ``clk`` SS
     - 326.7 (target macro clock pin)
     - 311.1 (``u_record_table.g_record[5].lookup_q[63]``)
     - 82.6
     - 67.0 (earliest ``u_read_stage.entry_q[21]``, 244.0)
   * - ``clk`` TT
     - 261.9
     - 246.4
     - 71.5
     - 56.5
   * - ``clk`` FF
     - 224.0
     - 209.0
     - 64.7
     - 50.5
   * - ``ring_clk`` SS
     - 145.7
     - 144.8
     - 15.1
     - 14.9

With the stronger macro buffer the macro pins are no longer the latest sinks.
Insertion at SS is 13.9 ps inside the 325 ps goal and skew 13 ps inside the
80 ps limit.

Fixes after r16
---------------

09432c7 changes the ECO stage in three places:

- Before any repair, the block is checked once over the whole die, and a
  round counts only markers that this baseline does not hold (a marker that
  the detailed route itself reported is kept out of the baseline).
- Incremental global routing starts before the delay cells are inserted, so
  their nets get guides.
- The merge step stops with an error when a rerouted net with two pins or
  more comes back without a wire.

Its effect on r16's routed database is recorded in
``runs/r16e_eco_rerun.rst``.

What failed or went unchecked
-----------------------------

- SIGNOFF FAIL on the ECO stage's opens and markers (above).
- The ECO stage took 45 minutes, most of it in rounds 2 and 3.
- The hand-off views of r16 were written by fbc5f62's scripts, which block
  M1 to M9 in the abstract and load the outputs twice in the timing models.
  They are not committed.
- The reports and logs are on the build machine only. The figures above
  were copied from the runs' output and ``build/signoff/report.json``.
