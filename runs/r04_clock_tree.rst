Run r04: first clock tree
=========================

The placed block (``4_place.odb``, 14 tables) was given its clock trees on
``clk`` and ``ring_clk`` at the SS corner, with LVT buffers (BUFx4, BUFx8 and
a BUFx12 root), clock wires estimated on M5 and routed on M4 to M7. The SRAM
clock pins were taken off before the tree and hung on the register tree after
it. The SDC was then read again with ``::clock_tree_built`` set, and setup and
hold were repaired at SS with a hold margin of 5 ps. The stage was run as

.. code-block:: text

   FLOW_DIR=build/cts FLOW_SDC=constraints/itp_func.sdc FLOW_HOME=/opt/orfs/flow \
     openroad -threads 8 -exit -no_init -log build/cts/logs/5_cts.log flow/clock.tcl

on a copy of the placed database, which is what ``make cts`` runs. It took
about 3 minutes at 8 threads (tree 16 s, setup repair 64 to 75 s, hold
repair 5 s). Insertion and skew were measured with ``make clock-check``
(``scripts/clock_report.tcl``) over 6,917 sinks of ``clk``: every flop and
all 22 macro clock pins.

The tree misses both targets. Timing after repair meets at SS.

First tree (r04a)
-----------------

The macros were put on the leaf net of the nearest ungated register. The
worst sink was a weight macro in the east column:

.. code-block:: text

   g_weight[3].u_weight.u_macro/clk          464.7  net clknet_leaf_129_clk_regs fanout 11
   clkbuf_leaf_129_clk_regs/A                379.5  slew 103.8
   ...
   delaybuf_12_clk/A                         125.3
   delaybuf_11_clk/A                          69.9  slew 163.5  net clk

Three causes were found on that path:

- The first wire from the pin took 70 ps, because the port's driving cell in
  the SDC is a BUFx2 and the first buffer stood 22 um away.
- The tree builder put two delay buffers (about 65 ps) ahead of the whole
  ungated tree to match it to the deepest gated branch.
- The leaf buffer of the chosen register sat 66 um from its parent and drove
  the macro pin 85 ps after its flops.

Fixes (r04b to r04d)
--------------------

- A BUFx12 is placed at the clock pin to drive the trunk (r04b). The first
  hop fell from 70 to 45 ps.
- Macros take the leaf nearest to the pin, not the leaf of the nearest
  register (r04b). From r04c each macro has its own BUFx8 beside its clock
  pin, driven from the net above that leaf.
- ``-delay_buffer_derate 0`` did not stop the delay buffers (r04b). r04c
  removed all 13 on ``clk`` after the tree. That cut insertion but let the
  gated branches spread from 272 to 376 ps, because most of those buffers
  balanced the gates among themselves. r04d removes only the two on the
  trunk above the ungated registers.

Result
------

.. list-table::
   :header-rows: 1

   * - Run
     - Insertion min (ps)
     - Insertion max (ps)
     - Mean (ps)
     - Skew (ps)
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
     - Hold buffers
   * - r04a
     - 362.7
     - 464.7
     - 395.1
     - 102.0
     - 0.0 / 0.0
     - +0.8
     - 225
   * - r04b
     - 317.8
     - 418.1
     - 349.7
     - 100.3
     - -0.3 / -0.3
     - +3.0
     - 159
   * - r04c
     - 271.9
     - 376.3
     - 325.2
     - 104.4
     - 0.0 / 0.0
     - +4.5
     - 246
   * - r04d
     - 291.0
     - 377.3
     - 334.1
     - 86.3
     - 0.0 / 0.0
     - +3.7
     - 70

Limits are 350 ps of insertion and 80 ps of skew. r04d is the version of the
stage in the repository (3 minutes 9 seconds at 8 threads). Its report:

.. code-block:: text

   clock clk: 6917 sinks (22 macros)
   insertion min 291.0 ps at u_score.score_q\[33\]/CLK
   insertion max 377.3 ps at u_record_table.g_record\[15\].lookup_q\[69\]/CLK
   insertion mean 334.1 ps
   skew 86.3 ps
   FAIL insertion 377.3 ps against 350.0 ps
   FAIL skew 86.3 ps against 80.0 ps

Split by kind of sink, the flops behind clock gates set the late end, and
more than half of them lie over the cap, with the slowest macros:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - Min (ps)
     - Median (ps)
     - Max (ps)
   * - Ungated flops
     - 2,508
     - 291.0
     - 304.3
     - 352.1
   * - Macro clock pins
     - 22
     - 306.8
     - 335.0
     - 369.2
   * - Flops behind a clock gate
     - 4,387
     - 318.7
     - 354.7
     - 377.3

The worst setup path after repair ends on a clock gate's enable
(``u_record_table.tail[1]`` to ``g_record[12].u_resolve_gate``, +1.7 ps),
and hold is +3.7 ps at SS. One slew limit is missed by 2.4 ps, on the
enable of ``g_record[7].u_lookup_gate`` (322.4 ps against 320).

.. code-block:: text

   tns max 0.0
   wns max 0.0
   worst slack max 1.7
   worst slack min 3.7

The check was run on the placed database, which has no tree, and failed as
it must:

.. code-block:: text

   FAIL clock_report: no clock tree: 2530 of 6917 sinks hang on the clk port net

Through make (r04e)
-------------------

``make cts`` and ``make clock-check`` at 8 threads rebuilt every stage and ran
this stage on a new placement, which came out at -9.6 ps WNS and -30.6 ps TNS
(placement differs from run to run, see r02). The tree was worse than r04d on
it:

.. code-block:: text

   clock clk: 6917 sinks (22 macros)
   insertion min 290.6 ps at u_score.score_q\[82\]/CLK
   insertion max 394.6 ps at u_record_table.g_record\[7\].lookup_q\[27\]/CLK
   skew 103.9 ps
   FAIL insertion 394.6 ps against 350.0 ps
   FAIL skew 103.9 ps against 80.0 ps

Setup after repair was -1.5 ps WNS and -3.6 ps TNS, and hold +3.2 ps, at SS.
The gated flops again set the late end, and the r04d figures are not
repeatable from one placement to the next.

Not done
--------

- The insertion and skew targets are missed. The next step is the plan's own
  structure: copy the clock gates to the taps they serve and balance them
  against the ungated branches. The builder balances 4,387 gated flops behind
  63 gates only coarsely, and the gated sinks sit 50 ps later than the
  ungated ones at the median.
- The trunk and H-tree of the plan were not built. The tree builder's own
  topology was used.
- Hold was repaired at SS only. The FF corner and the fast-corner insertion
  and skew are not measured.
- Clock wires are estimated (M5 resistance and capacitance on placement
  parasitics). Nothing was routed.
- ``ring_clk`` has a tree but no insertion or skew figure.
- r04a to r04d ran on a copy in ``build/cts``. The new settings change the
  key of every earlier stage, so ``make cts`` then redid synthesis and
  placement from commit 6f95a2b with this stage (r04e, below).
