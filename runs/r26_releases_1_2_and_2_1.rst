Run r26: sign-off of releases 1.2 and 2.1 with the step-segment bar
===================================================================

Run r26 built every layout of 1.0, 1.1 and the 1 GHz grade again on a
replaced machine, in the clone of run r25 (``/work/r25a``, cloned from
414eba9 and brought to 78bc7bd with ``git pull``, a path of the same length as
r19's and r23's), whose build folder had not survived the replacement, so
that every stage ran from an empty build. It measured the step tables of 1.2 and 2.1, committed
them at 2b0bd44, brought the clone to that commit, and signed off both
releases there. The pull to 2b0bd44 added the step tables, ``doc/port_steps.rst``
and ``scripts/steps_rst``; it changed no stage key.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Time
     - Result
   * - ``make gds THREADS=6`` and ``make 1ghz-gds THREADS=8``, side by side
     - 78bc7bd
     - 2 h 18 min and 2 h 40 min (14:40 to 16:58 and to 17:20)
     - rc 0 both. 1.0's ECO: round 0 setup +6.4 ps, hold -11.6 ps; round 1
       +6.4 / +5.4 ps, 0 routing violations, 0 electrical. The grade's ECO:
       round 0 -6.8 / -6.9 ps, 132 electrical; round 1 +3.7 / +5.2 ps, 0 and
       0. The same figures as r23.
   * - ``make fold-gds fold-synth THREADS=6``, then ``make fold-handoff
       THREADS=6``
     - 78bc7bd
     - 8 min (fold ECO 328 s), then 53 min
     - rc 0; the six models of 1.2 byte-equal to ``handoff/1.2``
   * - ``make 1ghz-handoff THREADS=8``
     - 78bc7bd
     - 50 min
     - rc 0; the six models, the abstract and both mode SDCs byte-equal to
       ``handoff/1ghz``
   * - ``scripts/check_timing_model`` with ``TIMING_MODEL_STEPS_ONLY=1`` and
       ``THREADS=3``, for 1.2 and for 2.1, on each final database with the
       SPEF of its hand-off and the committed models' load axes
     - 78bc7bd
     - 504 to 515 s (1.2) and 584 to 590 s (2.1) a corner
     - the step tables, committed at 2b0bd44 as ``handoff/1.2/itp_steps_*.txt``
       and ``handoff/1ghz/itp_steps_*.txt``; no bracket held a load of the
       axis
   * - ``make signoff THREADS=7`` (17:32) and ``make 1ghz-signoff THREADS=8``
       (18:10), side by side
     - 2b0bd44
     - 15,488 s (to 21:50) and 12,186 s (to 21:33)
     - both exit 0. ``make signoff``: 1.0's views unchanged, its models as
       released pass their check (0.08 ps at most, on clock to output);
       SIGNOFF PASS itp: 29 passed (``rebuilt`` 8 of 8); own checks 5 passed,
       0 failed; then 1.2: the model check passed every comparison, the
       measured step tables equal the committed ones, SIGNOFF PASS itp_fold:
       30 passed, own checks 5 passed, 0 failed. ``make 1ghz-signoff``: the
       model check passed every comparison, the step tables equal, the
       abstract's outline and 199 signal pins equal 1.1's, SIGNOFF PASS
       itp_1ghz: 29 passed, own checks 5 passed, 0 failed
   * - ``signoff run signoff/itp_fold.toml --release -j 6`` and ``signoff run
       signoff/itp_1ghz.toml --release -j 6``, side by side, started at 20:47
       while both targets' model checks still ran their last block session
     - 2b0bd44
     - 2,558 s and 2,605 s
     - SIGNOFF PASS itp_fold: 31 passed (lock, rebuilt 8 of 8 and record
       among them), not applicable: antenna, levels, faults; SIGNOFF PASS
       itp_1ghz: 30 passed (rebuilt 10 of 10 and record among them), not
       applicable: frozen, antenna, levels, faults

A CI run (``.ci/run`` in a clean clone of 2b0bd44, the environment emptied:
42 passed, 0 failed, 3,918 s) ran beside the model checks and slowed them.
The ``--release`` runs were started before the targets ended, at the same
commit and on the same build, so that both would end within the session;
neither reads what the targets write after their views. ``runs/signoff.csv``
was left unchanged by the targets' ``--record``.

Checksums
---------

sha256, first 20 digits:

.. code-block:: text

   367a75fe828b4c360a3e  build/flow/1_synth.v          equal to r19
   1bda712cca7bcf8f187b  build/flow/6_final.odb        equal to r19 (r23: d65808bca04bd6f76f69)
   05e10dac08250c80c7bd  build/fold/synth/1_synth.v    equal to r23
   4316e37e48c880fe6b26  build/fold/flow/6_final.odb   r23: 672de3b0df5a85e2fa18
   84afa51bf5edd486d980  build/1ghz/flow/1_synth.v     equal to r22
   384ad49edd8c81abee30  build/1ghz/flow/6_final.odb   equal to r22

Every committed view was rebuilt byte for byte: the eight of 1.0 (the six
models, abstract and pin order, compared by ``cmp`` and by ``rebuilt``), the
six models of 1.2, and the six models, abstract and two SDCs of 2.1
(``cmp``; ``rebuilt`` in the ``--release`` runs). The final databases of 1.0
and 1.1 differ from r23's in their bytes, as 1.0's did between r19 and r23,
while their views and the ECO's figures are the same; the grade's equals
r22's.

The model check
---------------

Both checks passed every comparison, and both targets found the step
tables that their checks measured equal to the committed ones. Largest
differences by arc kind, corner and release over ``func``, ``shift`` and the
free pass, in ps, as grid / midpoints outside the step segments / midpoints
in step segments (with the bar of the figure that differs most there); every
line in ``runs/r26_model_check.txt``:

.. code-block:: text

   kind              1.2 SS  1.2 TT  1.2 FF  2.1 SS  2.1 TT  2.1 FF
   setup             0.00/0.61/-  0.01/0.65/-  0.00/0.49/-  0.00/0.26/-  0.00/0.41/-  0.00/0.24/-
   hold              0.00/0.76/-  0.00/0.62/-  0.00/0.41/-  0.06/1.95/-  0.79/1.99/-  0.22/1.97/-
   reset             0.00/0.02/-  0.00/0.02/-  0.00/0.01/-  0.00/0.06/-  0.00/0.02/-  0.00/0.07/-
   output_max        0.00/0.55/0.75 (2.70)  0.00/0.52/1.15 (3.08)  0.00/0.41/3.85 (5.39)  0.00/0.36/1.36 (3.31)  0.00/0.34/1.35 (3.31)  0.00/0.28/2.54 (4.39)
   output_min        0.00/0.46/0.70 (2.71)  0.00/0.44/1.02 (3.09)  0.00/0.36/3.47 (5.39)  0.00/0.30/1.23 (3.31)  0.00/0.27/1.23 (3.31)  0.00/0.23/2.29 (4.39)
   transition_max    0.00/0.86/1.15 (3.21)  0.00/0.47/1.73 (3.77)  0.00/0.48/5.26 (7.30)  0.00/0.55/2.12 (4.22)  0.00/0.40/2.13 (4.20)  0.00/0.27/4.17 (6.16)
   transition_min    0.00/0.86/1.15 (3.21)  0.00/0.46/1.73 (3.74)  0.00/0.48/5.26 (7.31)  0.00/0.54/2.12 (4.22)  0.00/0.39/2.13 (4.20)  0.00/0.27/4.18 (6.16)
   insertion_max     0.00/0.42/-  0.00/0.42/-  0.00/0.35/-  0.00/0.25/-  0.00/0.25/-  0.00/0.23/-
   insertion_min     0.00/0.32/-  0.00/0.34/-  0.00/0.30/-  0.00/0.19/-  0.95/1.13/-  0.06/0.17/-

The largest figures in step segments are the port transition of
``ring_out[5]`` of 1.2 at FF, 5.26 ps at 77.65 fF against a bar of 7.31 ps
(step 10.61 ps), and that of ``scan_out[0]`` of 2.1 at FF, 4.18 ps at
80.79 fF against 6.16 ps (step 8.32 ps): the figures that missed the flat
2 ps bar in r24, since the models and the block are those of r24. The
largest figure between points elsewhere is 1.99 ps (hold requirement, 2.1
at TT), and at the grid 0.95 ps (early insertion, 2.1 at TT). In ``func``
and ``shift``, figures beyond the bar on the safe side of the mode are
counted apart and are not in the table.

The block sessions took 3,236 to 6,260 s each (1.2) and 3,764 to 5,771 s
(2.1), one thread each, against 1,270 to 2,850 s in r24 on the former
machine; the step sessions 765 to 830 s and 617 to 633 s.
