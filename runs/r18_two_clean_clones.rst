Run r18: make signoff from two clean clones of 35af58c
=====================================================

Two fresh clones of 35af58c were started at 03:09 with ``make signoff
THREADS=6``, side by side, and were left alone to the end:

- ``r18a`` at ``/work/r18a``, in the login environment;
- ``r18b`` at ``/work/r18b``, with ``env -i`` and only ``PATH``, an empty
  ``HOME``, ``TMPDIR``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` set, as
  ``.ci/run`` does.

Both sit beside the project's shared lock, so sign-off's ``lock`` check ran
(it had nothing to compare in r16). 35af58c holds the ECO window fix of r17
(59e5d21), the bench fixes of c76a502, and the late and early timing models
with the hand-off views written from r17f's final database. A first pair of
clones of c76a502 was stopped during detailed routing, once r17f's sign-off showed
that the committed timing models (from r16e) would fail ``rebuilt``.

Both ended **SIGNOFF PASS** (29 checks passed; frozen, antenna, levels,
faults and record not applicable), every project check passed, and ``make
signoff`` exited 0, in 13,779 s (r18a) and 13,809 s (r18b).

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  slack        42 of 42 items passed
   SIGNOFF PASS itp: 29 passed; not applicable: frozen, antenna, levels, faults, record

Repeatability
-------------

.. list-table::
   :header-rows: 1

   * - File
     - r18a against r18b
   * - ``1_synth.v``, ``4_place.odb``, ``5_cts.odb``, ``6_1_groute.odb``,
       ``6_2_route.odb``, ``6_3_eco.odb``, ``6_final.odb``
     - byte-identical
   * - ``handoff/itp.lef``, the six timing models, ``itp.pin_order``
     - byte-identical, and equal to the committed views
   * - ``6_final.gds``, ``itp.spef``
     - equal but for the dates in their headers (612 bytes of GDS
       timestamps, the SPEF's ``*DATE`` line)

Against r16 (fbc5f62, clones at ``/var/cache/itp-r16a`` and ``-r16b``), the
synthesized netlist and the placed and clock-tree databases are
byte-identical. The global-route database differs in 239 bytes and the
routed database in 414, all in one stretch near byte 364,950 where short runs
of entries appear in another order. The stage logs are equal line for line
(times aside), and every net's guides and every cell's place are equal. The
clones of each run share a path length (19 characters in r16, 10 in r18), so
the order probably follows the checkout path's length through memory
layout. It does not reach the geometry: the ECO stage read the same misses,
made the same repair, and its database equals r17f's in the same 414 bytes.

ECO stage
---------

.. list-table::
   :header-rows: 1

   * - Round
     - r18a
     - r18b
   * - 0: setup / hold, measured in
     - +6.4 / -11.6 ps (shift mode hold -4.9), 342 s
     - +6.4 / -11.6 ps (shift mode hold -4.9), 350 s
   * - 1: 8 delay cells at 6 hold endpoints, 18 nets in a window of 772
       tiles (1,421 fixed routes, 1,516 special nets with 3,381 patches)
     - repair 135 s, routing 455 s
     - repair 156 s, routing 451 s
   * - 1: setup / hold, markers
     - +6.4 / +5.4 ps (shift +7.6), none new, no electrical miss
     - the same
   * - Stage
     - 1,299 s
     - 1,325 s

Sign-off
--------

The two clones gave the same figures (``runs/signoff.csv``, written by
r18a and equal in r18b):

.. list-table::
   :header-rows: 1

   * - Figure
     - r18a and r18b
   * - Worst setup (both modes, SS, TT, FF)
     - +6.4 ps
   * - Worst hold
     - +7.6 ps
   * - Die area (goal at most 36,617 um2)
     - 36,616 um2
   * - Standard-cell area
     - 5,912 um2
   * - Synthesized cells (sign-off's count)
     - 36,081
   * - Wire
     - 351,430 um
   * - Power at the TT workload
     - 100.02 mW
   * - ``clk`` insertion and skew, extracted (own clock report)
     - 310.8 and 67.8 ps at SS, 246.4 and 57.2 ps at TT, 208.9 and 51.1 ps
       at FF
   * - ``ring_clk`` insertion and skew
     - 144.8 and 14.9 ps at SS, 105.7 and 12.5 ps at TT, 83.8 and 11.3 ps
       at FF

The project's own checks passed in both: the clock report, the SLVT share
(0%), the floorplan check, the four-state reset check and the scan shift on
the final netlist, and ``scripts/check_timing_model`` at SS, TT and FF
(largest difference 0.08 ps). The drc deck ran on 77 of the die's 384
windows, as in every run; the mutants check found the two known survivors.
