Run r28: the ECO stage mends two clock drivers, and releases 1.3 and 2.2 are signed off
=======================================================================================

Run r27 built releases 1.3 and 2.2 from RTL, and sign-off missed two limits
on them: the clock slew at TT of 1.3 (61.4 ps against 60 ps on 4 pins of one
21-sink leaf of an ICGx5 clock gate) and the IR drop of 2.2 on VDD (3.33%
against 2%, at the BUFx24 ``clock_tree_clk_3``). The ECO stage judged
timing, routing markers and Liberty limits, and neither of these. This run
adds both to it (158aabf), runs the ECO stages of both grades again on the
routed databases of r27, writes the views (8166322) and signs both releases
off.

Cause of the drop
-----------------

Sign-off's voltage file of r27 falls along one row alone: on the VDD rail at
y = 110.97 um it is 0.6975 V up to x = 145 um and then drops about 1 mV per
um to 0.6767 V at the buffer (168.1 um). Every other row between y = 105 and
116 um stays above 0.695 V over x = 145 to 170 um. A read of the final
database shows why: the M5 straps at x = 152.7 to 167.1 um stop at
y = 111.49 um, 2.5 um above the top of the target-cache column below them
(tables 4 to 7, top at 108.96 um), so the rail at 110.97 um has its last
VIA23 at x = 149.1 um and runs 20 um further east with no feed. The buffer
drew 25.4 uW in sign-off's power figures; the seven other logic cells on
that stretch drew 2.5 uW together, so the drop at the end of the segment
came from the buffer.

The rule
--------

``flow/eco_cells.tcl`` judges the driver of every clock net (886 on 2.2,
815 on 1.3) on the extracted block at TT, after each measurement of the
ECO stage:

- slew: the registers' clock pins on the net, at most 56 ps (sign-off
  allows 60 ps at TT); a driver over it takes the smallest larger size of
  its own kind (ICGx5, ICGx5p33DC, ICGx6p67DC, ICGx8DC; BUFx6f to BUFx24)
  that brings the net under 56 ps on the present wires;
- supply: a VIA23 on both of its rails within 5.4 um of its centre (the
  850 MHz M5 pitch); a driver further off moves to the nearest free place
  within 5 um where both rails are.

The next round resizes and moves them ahead of its repair, legalizes them
with every other cell locked, and adds their nets to the round's window
route.

Run by hand (``ECO_STEP=check`` with ``ECO_CELLS_DATABASE`` and
``ECO_CELLS_SPEF``) on r27's final databases and hand-off SPEFs, the check
finds exactly the two drivers that sign-off failed, and no other:

.. code-block:: text

   1.3:  61.4 ps  2.35 um  u_record_table.g_record\[2\].u_lookup_gate.u_icg_copy18  ICGx5_ASAP7_75t_L  slew
         next:   47.3 ps  (g_record[14] copy18); largest feed distance 5.14 um
   2.2:   0.0 ps 18.93 um  clock_tree_clk_3  BUFx24_ASAP7_75t_L  supply
         next:   47.7 ps  (g_record[8] resolve copy2); largest feed distance 3.00 um

On r27's 1.3 database, swapping the gate while the clock report of the
project runs (``CLOCK_CASE``) leaves ``clk`` at SS at 321.7 ps insertion and
79.8 ps skew, since the leaf's flops are neither the earliest nor the latest
sinks.

ECO stages
----------

In ``/work/main``, ``make handoff THREADS=6`` and ``make 1ghz-handoff
THREADS=8`` side by side from 11:37, at 158aabf. Only the ECO stage, fill,
GDS and views ran again; every earlier key was unchanged.

.. list-table::
   :header-rows: 1

   * - Release
     - Round 0
     - Round 1
     - Round 2
   * - 1.3 (2,027 s)
     - setup -8.7 ps, hold -11.5 ps, 1 clock driver
     - the gate to ICGx6p67DC (53.4 ps on r27's wires), 9 delay cells at 8
       hold endpoints; +7.5 / +7.7 ps, 6 routing markers (shorts beside the
       larger gate), 0 clock drivers
     - 8 nets routed again: +7.5 / +7.7 ps, 0 markers, 0 electrical, 0
       clock drivers; the leaf at 43.9 ps
   * - 2.2 (2,202 s)
     - setup -5.4 ps, hold +0.6 ps, 1 clock driver
     - the buffer moved from (167.292, 110.970) to (167.292, 113.400) um,
       2.43 um north, rails fed within 1.12 um; 2 delay cells; +7.9 / +6.4
       ps, 9 routing markers, 0 clock drivers
     - 7 nets routed again: +7.9 / +6.4 ps, 0 markers, 0 electrical, 0
       clock drivers

Fill, GDS and the views followed, 25 minutes after the ECO stage of 1.3
and 30 after that of 2.2. Both abstracts
and the pin order equal the committed ones byte for byte. The models, the
mode SDCs and the step tables changed by small amounts (for example
``pred_valid`` transition at TT 1.160 to 1.159 ps at its step).
``scripts/check_timing_model`` with ``TIMING_MODEL_STEPS_ONLY=1`` and
``THREADS=7`` measured the step tables (no bracket at a load of the axis),
and ``scripts/steps_rst`` wrote ``doc/port_steps.rst`` again with no change.
The pictures ``runs/layout_1_3.png`` and ``runs/layout_2_2.png`` were drawn
again from these final DEFs.

The project's clock report on 1.3's final database: ``clk`` insertion at SS
321.8 ps and skew 79.8 ps (TT 255.0 and 64.9 ps, FF 216.4 and 57.2 ps),
``ring_clk`` 141.2 and 15.4 ps at SS.

Sign-off
--------

In a clone of 8166322 (``/var/cache/r28c``) with a copy of the build
folder, so that no stage ran again, and the lock reachable.
``signoff run --release`` of both releases (``-j 2`` each) ran beside
``make signoff THREADS=5`` and ``make 1ghz-signoff THREADS=6``, from 12:54.

.. code-block:: text

   SIGNOFF PASS itp: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS itp_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults

   itp       pass slew/func/TT: 47.379 ps (at most 60), u_record_table.g_record[14].lookup_q[62]/CLK; 0 of 7199 pins over
   itp       pass drop/VSS: 1.7897 % (at most 2), 12.5 mV at g_target[6].u_target.u_macro (160.37, 75.696)
   itp       pass drop/VDD: 1.6003 % (at most 2), 11.2 mV at g_target[6].u_target.u_macro (160.37, 76.08)
   itp_1ghz  pass slew/func/TT: 47.677 ps (at most 60), u_record_table.g_record[8].target_q[40]/CLK; 0 of 7199 pins over
   itp_1ghz  pass drop/VSS: 1.3796 % (at most 2), 9.66 mV at g_target[6].u_target.u_macro (160.37, 75.696)
   itp_1ghz  pass drop/VDD: 1.2167 % (at most 2), 8.52 mV at g_target[2].u_target.u_macro (73.43, 76.08)

``record`` passed on both, against the rows that the targets' ``--record``
of run r27 wrote.

.. list-table:: Sign-off's figures (``--release``)
   :header-rows: 1

   * - Figure
     - 1.3
     - 2.2
   * - setup slack (ps)
     - +7.5
     - +7.9
   * - hold slack (ps)
     - +7.7
     - +6.4
   * - power at the TT workload (mW)
     - 99.77
     - 117.51
   * - worst IR drop
     - 1.79% (VSS)
     - 1.38% (VSS)
   * - worst clock-pin slew at TT (ps)
     - 47.4
     - 47.7
   * - synthesized cells
     - 36,207
     - 36,253
   * - cell area (um2)
     - 5,951.2
     - 6,038.1
   * - wire (um)
     - 353,740
     - 344,060

The targets
~~~~~~~~~~~

``make signoff`` and ``make 1ghz-signoff`` found every stage and view up to
date (only the pin order file and the grade's source copy were written
again, with the same content), ran the model check, compared the step tables
and the abstract, then ran ``signoff run --record`` and the own checks. Both
exited with status 0.

- The model check passed all 171 result lines of each release, none
  failed, and the measured step tables equal the committed ones. Largest
  differences: at grid points 0.03 ps (1.3) and 0.31 ps (2.2, ``ring_clk``
  insertion in shift at SS); between points outside the step segments
  1.03 ps and 1.98 ps; in step segments 5.45 ps against a bar of 7.48 ps
  (``ring_out[5]`` of 1.3 at FF, step 10.96 ps) and 4.66 ps against 6.71 ps
  (``ring_out[7]`` of 2.2 at FF, step 9.42 ps). Every line is in
  ``runs/r28_model_check.txt``.
- The abstracts' outline and 199 signal pins equal ``handoff/itp.lef``.
- ``make signoff``: SIGNOFF PASS itp, 29 passed (``record`` not judged,
  since it records); own checks 5 passed, 0 failed. ``clk`` insertion at SS
  321.8 ps and skew 79.8 ps (TT 255.0 and 64.9 ps, FF 216.4 and 57.2 ps),
  ``ring_clk`` 141.2 and 15.4 ps at SS; SLVT 0.00%; floorplan check,
  four-state reset check and scan shift on the final netlist pass.
- ``make 1ghz-signoff``: SIGNOFF PASS itp_1ghz, 29 passed; own checks 5
  passed, 0 failed. ``clk`` insertion at SS 303.6 ps and skew 56.5 ps (TT
  242.1 and 50.8 ps, FF 206.4 and 47.3 ps), ``ring_clk`` 141.2 and 21.1 ps
  at SS; SLVT 1.51% of the cells other than taps, fill and decap.
- The ``--record`` of both targets wrote the rows of ``itp`` and
  ``itp_1ghz`` in ``runs/signoff.csv`` (setup, power, cell area and wire
  length moved in their last digits), which are committed with this record.

CI
--

``.ci/run`` on a clean clone of 8166322, with the environment emptied and
``THREADS=4``, beside the sign-off runs: 42 passed, 0 failed, 37 min 32 s.
Again on a clean clone of 78d7140 with ``THREADS=8``, alone: 42 passed, 0
failed, 27 min 18 s.

Repeat
------

In the sign-off clone (another checkout path, ``/var/cache/r28c``, at
6445d49, whose stage inputs equal 158aabf's), the ECO keys were deleted and
``make gds THREADS=6`` and ``make 1ghz-gds THREADS=8`` ran the ECO stages
again side by side (2,359 s and 2,529 s), with the same rounds and figures.
Both ECO databases came out byte for byte equal to the first run's
(``6_3_eco.odb`` 498f2fb2... for 1.3, 1de2a013... for 2.2), so fill, GDS and
views were not redone. The final databases equal the ECO databases byte for
byte: the fill stage changed nothing.

What was not done
-----------------

- The grid is unchanged: a rail in the band between a target-cache
  column's top and the ends of the M5 straps above it can still run about a
  column's width from its last via (20 um on 2.2). Only clock drivers are
  judged there.
- No CI case runs the clock-driver check, since CI builds no routed block;
  it was seen failing by hand on r27's databases, as above.
