Run r23: timing models of releases 1.2 and 2.1
==============================================

Run r23 rebuilt the layouts of 1.0, 1.1 and 2.0 in one clean clone
(``/work/r23a``, a path of the same length as r19's) of a5e0d82, and wrote
the new timing models of 1.2 and 2.1 from the final databases of 1.1 and
2.0. The clone was brought forward with ``git pull`` for each step below. The
machine had been replaced since r22.

Layout builds
-------------

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Time
     - Result
   * - ``make gds THREADS=6`` (1.0)
     - a5e0d82
     - 5,015 s
     - ECO round 0 setup +6.4 ps, hold -11.6 ps (shift -4.9 ps); round 1:
       8 delay cells at 6 hold endpoints, setup +6.4 ps, hold +5.4 ps, as
       in r18
   * - ``make fold-gds fold-synth THREADS=6`` (1.1)
     - a5e0d82
     - 295 s
     - the fold ECO on 1.0's final database
   * - ``make 1ghz-gds THREADS=8`` (2.0), beside the two above
     - a5e0d82
     - 5,636 s
     - ECO round 0 setup -6.8 ps, hold -6.9 ps, 132 electrical, as in r22

After each pull the key of every layout stage of the three builds was
compared with its key before the pull, and none changed. Checksums (sha256,
first 20 digits):

.. code-block:: text

   367a75fe828b4c360a3e  build/flow/1_synth.v          equal to r19
   d65808bca04bd6f76f69  build/flow/6_final.odb        r19: 1bda712cca7bcf8f187b
   05e10dac08250c80c7bd  build/fold/synth/1_synth.v    not recorded in r20
   672de3b0df5a85e2fa18  build/fold/flow/6_final.odb   not recorded in r20
   84afa51bf5edd486d980  build/1ghz/flow/1_synth.v     equal to r22
   384ad49edd8c81abee30  build/1ghz/flow/6_final.odb   equal to r22
   687b0ed9e4e7ef2d808c  build/1ghz/handoff/itp.v      equal to r22

1.0's final database differs from r19's in its bytes at a checkout path of
the same length. The ECO stage read and repaired the same figures as r18, and
``make signoff`` found every 1.0 view byte-equal to the committed one
(``rebuilt`` 8 of 8), so we take the difference to be the order of entries
that r18 saw between paths of other lengths, here on another machine. The
grade's database is r22's byte for byte.

Models
------

``make fold-handoff`` and ``make 1ghz-handoff`` wrote the views of 1.2 and 2.1
(``scripts/timing_model_tables``, six sessions of one thread each):

.. code-block:: text

   checks SS: ceilings at SS: data 298.0 ps, clock 310.0 ps        (1.2)
   outputs SS: ceilings at SS: clock 310.0 ps, load 38.5 fF
   outputs FF: ceilings at FF: clock 309.0 ps, load 90.0 fF
   sessions took 586 s at 6 at a time
   checks SS: ceilings at SS: data 314.0 ps, clock 314.0 ps        (2.1)
   outputs FF: ceilings at FF: clock 313.5 ps, load 90.5 fF
   sessions took 626 s at 8 at a time

The abstracts, netlists and SDC files of both were byte-equal to the
committed ones.

The check against the flat block
--------------------------------

Before the first real run, the generator and the check were tried end to end
on the grade's clock-tree database with placement parasitics. Every grid
point agreed to 0.00 ps and every midpoint within 0.54 ps in ``func`` and in
the free pass. In ``shift`` the model came out pessimistic on ``ring_in``
(setup by up to 180 ps, hold by 54 ps) and on the latest ``ring_clk``
insertion (16 ps), which the free pass carries from ``func``. The check's
mode passes were then given the safe-side rule of the plan.

The first ``make 1ghz-signoff`` met every grid point and missed the 2 ps
midpoint bar on port transitions and a few clock-to-output figures of
``scan_out``, only in the upper load segments:

.. code-block:: text

   FAIL SS free transition_max midpoint: ... largest difference 2.16 ps (scan_out[2] rise ... load 34.56 fF)
   FAIL TT free transition_min midpoint: ... largest difference 2.34 ps (scan_out[2] fall ... load 34.56 fF)
   FAIL FF free output_max midpoint: ... largest difference 2.80 ps (scan_out[0] fall clk rise ... load 68.29 fF)
   FAIL FF free transition_max midpoint: ... largest difference 4.63 ps (scan_out[0] rise ... load 68.29 fF)

With load points at 17.28, 34.56 and 69.12 fF added, the second run missed by
nearly the same amounts (4.61 ps at 79.81 fF, ``scan_out[0]``, FF, and 4.76 ps
on ``ring_out[5]`` in 1.2 at FF). The block's port transition of
``scan_out[0]`` rising at FF runs at 2.90 ps/fF from 46 to 80 fF and at
3.77 ps/fF from 80 to 90.5 fF, so its slope changes inside a segment. The
generator now tries the middle of every load segment and adds it where a
delay or transition lies more than 1 ps off the straight line. On the third
views the deviation stayed near 1 ps as the segments were halved (1.45,
1.24, 1.04 and 1.01 ps at 1.2's SS), so the curve is not smooth at the
picosecond level there.

The third views (commits a92d74a and eb512b6) went to ``make 1ghz-signoff
THREADS=8`` and ``make fold-signoff THREADS=6`` side by side. Their model
checks took about 25 minutes a session with the longer load axes (up to 26
points), so both runs were stopped after 45 minutes, with the sessions of
SS and TT done for both releases and those of FF done for 2.1's ``func`` and
``shift`` passes. The comparison side of the check was then run on the saved
figures (``runs/r23_model_check.txt``):

- 1.2 at SS and TT: every comparison passes, 114 lines, the largest
  midpoint difference 1.73 ps (a port transition at TT).
- 2.1: every grid point passes. The midpoint bar is missed on the port
  transitions of ``scan_out`` (2.12 ps at SS and 2.13 ps at TT at 45.36 fF,
  4.18 ps at FF at 80.79 fF) and on one early clock to output at FF
  (2.29 ps). The block's transition lies 2.1 ps off the straight line
  within the 1.44 fF segment from 44.64 to 46.08 fF at SS, so it is not
  smooth there, and the refinement stopped at its four rounds.

.. code-block:: text

   FAIL SS free transition_max midpoint: ... largest difference 2.12 ps (scan_out[2] rise at data 237 ps, clock 3 ps, load 45.36 fF)
     scan_out[2] rise at data 237 ps, clock 3 ps, load 45.36 fF: block 290.64 ps, model 288.53 ps
   FAIL FF func transition_max midpoint: ... largest difference 4.17 ps (scan_out[0] rise at data 236.75 ps, clock 3 ps, load 80.79 fF)

Not run for these views: 1.2 at FF, 2.1's free pass at FF, the sign-off
runs of both configurations, and ``signoff run ... --release`` for either.
Releases 1.2 and 2.1 are therefore not signed off.

Sign-off of the second views
----------------------------

The second ``make 1ghz-signoff`` (commit 90acce4, models with the 11-point
load axis) ran the whole grade's sign-off before its model check failed as
above: SIGNOFF PASS, 29 passed (``rebuilt`` 10 of 10), and the project's own
checks 5 passed, 0 failed. The second ``make signoff`` gave 1.0's part
SIGNOFF PASS, 29 passed, own checks 5 of 5, and 1.0's models passed their
check as released (0.00 ps on the requirements and insertion, 0.08 ps on
clock to output). Its ``make fold-signoff`` was stopped in the model check,
which missed the midpoint bar at FF by up to 4.76 ps as above.

Measurements for the parent
---------------------------

On the final databases of 1.1 and 2.0, with their hand-off SPEF:

- ``scripts/scan_shift`` passed on both final netlists, each chain as long as
  its report (861 or 862 flops on chains 0 to 7, 302 on chain 8, 7,195 in
  all).
- ``scripts/reset_pulse.tcl``: the least low pulse at the pins is 40.2 ps
  (``rst_n``) and 46.9 ps (``ring_rst_n``) at SS for 1.1, and 37.0 and
  40.9 ps for 2.0. With ``tests/cases/reset_pulse_unconnected.tcl`` it stops
  with ``rst_n reaches 0 synchronizer flops, not 2``.
- ``scripts/parent_halo``: 0.031 um on M1 to M3 and 0.072 um on M4 to M7
  from every edge, cells 0.031 um from the west and east edges and 0.040 um
  from the south and north.
- ``scripts/abutment_drc``: two copies west to west (one mirrored) and side
  by side gave no marker beyond each copy's own; with one copy pushed 2.2 um
  into the other, it fails.

The GDS streams the pins on the pin datatype only, with drawn metal from
0.133 to 0.144 um inside the die edge, and 22 macro-halo blockage shapes
reach 0.9 um past the die. Neither was changed, since the layout is
released.
