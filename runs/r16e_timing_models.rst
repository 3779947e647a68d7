Run r16e: timing models with the block's derates and an early model
===================================================================

In r16e, ``scripts/check_timing_model`` failed at every corner (see
``runs/r16e_eco_rerun.rst``). We changed ``flow/timing_model.tcl`` and ran it
for SS, TT and FF on copies of r16e's final database and SPEF, with the
environment that make gives it and 3 threads. The check then ran on the new
models, on its failing case, and on three variants of the SDC.

Cause
-----

``write_timing_model`` sets the SDC's derates aside while it builds the
model. The check reads the model with the block's SDC, as the parent would,
so the model's clock-to-output arcs take the 1.05 late derate there, like any
cell's, and the late arc agreed within 0.62 ps. The check arcs and the clock
tree paths take no derate at the parent, so they stayed 5% short of the
block. ``write_timing_model`` also writes one clock-to-output arc, from the
latest arrival, and the parent read it for min analysis as well:

.. code-block:: text

   FAIL SS setup: of 192 arcs, 192 differ by more than 1 ps or 1% ..., largest difference 35.08 ps (ring_in[7] rise ring_clk rise)
   FAIL SS output_min: of 144 arcs, 144 differ ..., largest difference 192.28 ps (req_ready fall clk rise)
   FAIL SS insertion_max: of 4 arcs, 4 differ ..., largest difference 15.01 ps (clk fall fall clk)

Fix
---

``flow/timing_model.tcl`` now writes a pair of models for each corner,
``itp_<corner>.lib`` for max analysis and ``itp_<corner>_min.lib`` for min
analysis, and the check reads them with ``read_liberty -max`` and
``read_liberty -min``. After ``write_timing_model`` the session measures the
block and rewrites the arcs:

- setup and hold requirements and both clock tree paths with the SDC's
  derates, as the block has them;
- the clock-to-output delay tables without derates, late in one model and
  early in the other, from the block's arrivals at each load of the table.

A first version kept ``write_timing_model``'s late tables and moved each by
the early arrival less the late one. It passed the check at the SDC's 5 fF,
but its tables were up to 14 ps short at 92 fF, because they add the output
driver's delay at each load and leave out the net to the port. Measuring the
block at each table load then met two problems:

- OpenSTA keeps a net's reduced parasitics when a port's load changes. On
  ``pred_hit`` (fall, SS, 92.16 fF, no derates) the arrival stayed at
  620.3 ps after ``set_load``, where a fresh session gives 627.0 ps, and
  ``sta::delays_invalid`` did not change it. Reading the SPEF again did, so
  the session reads it again at each load.
- The parent adds the model's output pin capacitance (the block's own port
  net, up to 2.27 fF on ``ring_out``) to its load, so tables measured with
  the full table load on the port were up to 7.9 ps late at 5 fF on
  ``ring_out``. The block is now loaded with the table's load less that
  capacitance, and the one table point below it (1.44 fF on four
  ``ring_out`` bits) continues the next two.

Results
-------

Largest difference between model and block (ps), with the SDC's 5 fF on the
outputs:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before, SS / TT / FF
     - After, SS / TT / FF
   * - Setup requirement
     - 35.08 / 23.75 / 17.55
     - 0.00 / 0.00 / 0.00
   * - Hold requirement
     - 22.10 / 16.28 / 13.01
     - 0.00 / 0.00 / 0.00
   * - Clock to output, late
     - 0.61 / 0.62 / 0.61
     - 0.07 / 0.06 / 0.08
   * - Clock to output, early
     - 192.28 / 127.15 / 90.72
     - 0.07 / 0.06 / 0.07
   * - Insertion, late
     - 15.01 / 11.86 / 10.10
     - 0.00 / 0.00 / 0.00
   * - Insertion, early
     - 11.56 / 8.81 / 7.31
     - 0.00 / 0.00 / 0.00

.. code-block:: text

   PASS SS output_min: 144 arcs agree, largest difference 0.07 ps (ring_out[1] fall ring_clk rise)
   PASS FF output_max: 144 arcs agree, largest difference 0.08 ps (ring_out[2] fall ring_clk rise)

The failing case (``tests/cases/timing_model_late_output.sed``, now applied
to both models of each corner) fails at every corner:

.. code-block:: text

   FAIL SS output_max: of 144 arcs, 1 differ by more than 1 ps or 1% ..., largest difference 1050.00 ps (pred_hit rise clk rise)
   FAIL SS output_min: of 144 arcs, 1 differ ..., largest difference 950.00 ps (pred_hit rise clk rise)

Variants at SS, with the SDC given by ``TIMING_MODEL_SDC`` and a line added
at its end:

.. list-table::
   :header-rows: 1

   * - Variant
     - Shifted tables (ps)
     - Measured tables (ps)
   * - ``set_load 23`` on the outputs
     - 2.54 late, 2.30 early, PASS
     - 0.04 late, 0.04 early, PASS
   * - ``set_load 92`` on the outputs
     - 14.36 late, 12.99 early, FAIL
     - 0.07 late, 0.07 early, PASS
   * - ``set_input_transition 20`` on every input
     - 6.69 late, 6.09 early, FAIL
     - 6.18 late, 5.61 early, FAIL (also setup 2.52, hold 1.15, insertion
       6.49)
   * - early model replaced by a copy of the late one
     -
     - output_min 192.47 (``req_ready`` fall), FAIL

The input transition variant fails by construction, since no arc of the
models has a transition axis. The copy of the late model shows that the check
reads the early one for min analysis.

What failed or went unchecked
-----------------------------

- ``make handoff`` was not run as a whole, since the work copy held only the
  final database and SPEF. Each corner's session ran by hand as its rule
  does, and ``make -n`` showed that the rule for ``itp_SS_min.lib`` runs the
  SS session once.
- The transition tables are ``write_timing_model``'s, and the check does not
  compare them. At 92 fF, ``pred_hit`` falls in 513 ps at the port against
  462 ps in the table (SS).
- No arc follows the transition at the block's input and clock pins (see the
  variant above).
- The views under ``handoff/`` were not written again.
