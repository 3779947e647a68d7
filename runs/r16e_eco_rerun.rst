Run r16e: the ECO stage of 09432c7 on r16's routed database
===========================================================

r16 routed the block cleanly (``6_2_route.odb``, no router marker), then its
ECO stage left three open nets and 23 spacing markers (see
``runs/r16_two_clean_clones.rst``). The ECO stage of 09432c7 was run again on
a copy of r16a's build, from ``6_2_route.odb``, with every other stage's
database and key unchanged. It ran at 3 threads beside other work, with
``openroad -exit -no_init flow/eco.tcl``; the stage key was then written by
make, and ``make signoff THREADS=12`` went on from the final stage.

ECO stage
---------

.. list-table::
   :header-rows: 1

   * - Round
     - What it did
     - Setup / hold after (ps)
     - New markers
   * - 0
     - extraction; baseline check of the whole die (200 markers, none of them
       reported by the router, all kept as the baseline)
     - +6.4 / -11.6
     -
   * - 1
     - 8 delay cells at 6 hold endpoints, 10 cells changed, 18 nets routed in
       the window, all 18 merged with a wire
     - +6.4 / +5.4
     - 1 of 201 (corner spacing on M3, ``_08625_`` against ``net7400``, at
       (150.03, 1.92) um)
   * - 2
     - the two nets of that marker routed again
     - +6.4 / +5.4
     - 1 of 24 (corner spacing on M3, ``_08625_`` against
       ``clock_group_114``, at (144.23, 53.40) um)
   * - 3
     - the two nets of that marker routed again
     - +6.4 / +5.4
     - 2 of 6 (``_13138_`` against ``clock_group_114`` on M2, and
       ``_08625_`` against ``net7400`` on M3 at (150.03, 1.90) um again)

The stage took 1,831 s at 3 threads, 450 s of it in round 0 (the baseline
check took about 250 s).

- Every rerouted net came back with a wire, so the opens of r16 are gone.
- The baseline removed the false markers: 200 of 201, 23 of 24 and 4 of 6.
- The window route still makes a corner-spacing marker against a neighbour
  that it holds as special wiring. Routing the two nets of a marker again
  moves it to another neighbour, and in round 3 back to the place of round 1.
  Three rounds do not clear it.

Hand-off views and timing models
--------------------------------

``make handoff`` wrote the views with 934f9da's scripts: the abstract blocks
M1 to M7 over the die and M8 over the block's 14 straps, and carries the 22
M9 straps as supply pins. The abstract, the three timing models and the pin
order were committed under ``handoff/`` from this run, and sign-off's
``rebuilt`` check passed on them (5 of 5).

``scripts/check_timing_model`` failed at every corner:

.. code-block:: text

   PASS SS output_max: 144 arcs agree, largest difference 0.61 ps (ring_out[2] rise ring_clk rise)
   FAIL SS setup: of 192 arcs, 192 differ by more than 1 ps or 1% ..., largest difference 35.08 ps (ring_in[7] rise ring_clk rise)
   FAIL SS hold: of 190 arcs, 190 differ ..., largest difference 22.10 ps (scan_in[5] fall clk rise)
   FAIL SS output_min: of 144 arcs, 144 differ ..., largest difference 192.28 ps (req_ready fall clk rise)
   FAIL SS insertion_max: of 4 arcs, 4 differ ..., largest difference 15.01 ps (clk fall fall clk)

Clock to output (late) agrees at every corner. ``write_timing_model`` sets
the SDC's derates aside, which accounts for the setup, hold and insertion
differences (about 5% of the paths and latencies), and it writes one
clock-to-output arc per output, the late one, so the early arrival differs
by the whole spread of the output paths. On the same database with r16a's
models edited by ``tests/cases/timing_model_late_output.sed``, the check
failed on ``output_max`` as well (``pred_hit``: block 434.2 ps, model
1,484.0 ps).

Sign-off
--------

``make signoff THREADS=12`` from the final stage took 29 min 43 s and ended
with SIGNOFF FAIL: 26 checks passed, and ``routing`` and ``drc`` failed.

- ``routing``: the two markers that the ECO stage's last check reported,
  ``rules/Corner_Spacing/M2`` (``_13138_`` and ``clock_group_114`` at
  144.317, 52.047 um) and ``rules/Corner_Spacing/M3`` (``_08625_`` and
  ``net7400`` at 150.039, 1.901 um). No open.
- ``drc``: one ``M2.S.6`` at (144.32, 52.05) um, the M2 marker above. The
  deck ran on 77 of the die's 384 windows and did not reach the M3 marker.
- ``lvs`` and ``parasitics`` passed, so the opens of r16 are gone.

.. list-table::
   :header-rows: 1

   * - Figure
     - r16
     - r16e
   * - Setup, worst (ps)
     - +6.3
     - +6.4
   * - Hold, worst (ps)
     - +7.9
     - +7.6
   * - Routing markers (sign-off)
     - 23, and 3 opens
     - 2
   * - ``clk`` insertion / skew at SS (ps)
     - 311.1 / 67.0
     - 310.8 / 67.8
   * - Power (mW)
     - 100.02
     - 100.02
   * - Signal wire (um)
     - 351,457
     - 351,431

Every project check passed. ``runs/signoff.csv`` now holds r16e's figures.
The markers stand in ``signoff/pending``, so a sign-off of this database
with the current list would end OPEN, not PASS.

What failed or went unchecked
-----------------------------

- This is not a clean-clone run: the ECO stage ran by hand on a copy of
  r16a's build at 3 threads, while r16's clones were at sign-off. No clean
  clone of 09432c7 or later has run to the end.
- The corner-spacing marker of the window route stays open (above).
