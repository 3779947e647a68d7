Run r02: placement at 1,176 ps
==============================

The full-size block (14 tables) was placed on the planned floorplan at the SS
corner with scan flops, clock gates, 5% OCV and 35 ps of uncertainty, using
``make place`` at 8 threads. The goal for this stage was a placed setup slack
no worse than 5% of the period (-59 ps). The final run, r02, reached -19.6 ps.

First placement (r02a)
----------------------

All 965 failing endpoints lay on one path family, the update's write cycle:

.. code-block:: text

   Startpoint: u_update_engine.update_target[37]
   Endpoint: g_weight[5].u_weight.u_macro
     ... 23 stages, the 46-bit target compare, the correct-way select,
     the broadcast to 14 weight columns and the saturating step ...
                   1326.5 ^ g_weight[5].u_weight.u_macro/wd_in[27]
                   -235.5   slack (VIOLATED)

The compare of the resolved target with eight 46-bit entries, the choice of
the correct and the victim way, the broadcast and the weight step were all in
the one cycle between the read registers and the write. The plan gives that
cycle 800 ps, and the path took 1,326 ps with placement wires.

Fix
---

The compare and the whole way selection do not depend on the weights, only on
the target-cache rows that the update reads. We moved them into the update's
read slot: a new unit, ``itp_train_select``, compares the macros' read data
against the record copy and registers the allocate flag and the one-hot trained
and demoted ways beside the read registers. The write cycle only decodes those
registers, steps the weights and drives the write data. The interface timing is
unchanged (read at u + 2, write at u + 4).

With the compare alone moved (r02b), the worst path started at the registered
compare result and still missed by 75 ps through the select logic. With the
whole selection moved (r02c), the update paths met, and the worst path became
the adder tree from the read registers to the score registers.

The score had been written as sums of column sums. Synthesis merged them into
one multi-operand adder per way that ended in a ripple of six majority gates.
We rewrote the sum as an explicit carry-save tree (one level per three-table
column, then five levels in the centre) with one carry-propagate add.

Result
------

.. list-table::
   :header-rows: 1

   * - Run
     - Worst path
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - r02a
     - update target compare to weight write data
     - -235.5
     - -134,703
     - 965
   * - r02b
     - registered compare to weight write data
     - -75.0
     - -7,736
     - 352
   * - r02c
     - read registers to score registers
     - -47.2
     - -192
     - 12
   * - r02
     - read registers to score registers
     - -19.6
     - -56.2
     - 3

The r02 worst path (``runs/r02_worst_path.txt`` has the whole report):

.. code-block:: text

   Startpoint: u_read_stage.weight_q[598]
   Endpoint: u_score.score_q[35]
     0.0  127.8 v u_read_stage.weight_q[598]/QN (SDFHx2_ASAP7_75t_R)
    87.0  214.8 v place6168/Y (BUFx5_ASAP7_75t_R)
    ...   carry-save levels (MAJx2, XNOR2x2) and the final add
    33.6 1136.2 v _42243_/Y (OA21x2_ASAP7_75t_L)
                -19.6   slack (VIOLATED)

Stage times at 8 threads: synthesis 2 min, floorplan 0.5 min, power grid
1.5 min (of which ``check_power_grid`` 76 s), global placement 10 min (timing
driven), repair and detailed placement 15 s. ``make flow-ci`` took 14 min 36 s.

r02b and r02c ran in a separate build folder at 4 and 8 threads, and the
difference between r02c and r02 is partly placement noise between two flow
versions, not a design change.

Repeat from a clean clone (r03)
-------------------------------

``.ci/run`` from a clean clone of commit 6f95a2b (the same RTL, constraints and
flow as r02) placed the block with no failing setup endpoint (WNS and TNS 0.0)
in the CI run of 17 minutes, where all 15 checks passed. The two runs used 8
threads each but ran beside different loads, and timing-driven global
placement did not give the same result, so placed slack here is known to about
20 ps. We quote r02, the worse of the two.

What was not checked
--------------------

- The placement runs no ``repair_timing``. The remaining 20 ps is left for the
  repair after the clock tree, where port budgets follow the tree.
- Clocks are ideal. Insertion delay and skew come with the clock tree.
- Hold (+3.2 ps worst, ideal clocks) is only indicative before the tree.
- No routing, so no overflow or DRC figure.
- ``signoff run --early`` on this database passed lock, placement (taps),
  exceptions, constrained and sdc (SIGNOFF PARTIAL).
