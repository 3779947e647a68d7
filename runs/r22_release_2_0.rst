Run r22: release 2.0, the 1 GHz grade from RTL
==============================================

Run r22 built the grade in a clean clone (``/var/cache/g2``) of commit
20c1e29 with ``make 1ghz THREADS=8``, from synthesis of 1.1's patched copy to
GDS and the hand-off views. The clone was then brought to 339c86c for the
grade's ECO driver, which redid the ECO stage alone, and to 35c3406 for the
committed views, which redid nothing. The machine was otherwise shared only with CI
(4 threads) for its first half hour. The fixes of run r21 were in: the
grade's table order, no RVT in repair, the grade's shift file and the
strengthened grid.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - about 2 min
     - 36,254 cells (3,982 buffers and ties), LVT only
   * - Floorplan, grid
     - about 1 min
     - 50.07% starting utilization; tables exchanged into the adder's order
   * - Placement
     - 9 min (global placement 318 s)
     - weights to scores -27.2 ps at 4 endpoints (r21: -112.1 ps at 12), no
       SLVT, no RVT
   * - Clock tree and repair
     - 8 min
     - every class met at SS (worst +3.4 ps, weights to scores); 197 cells
       resized, 160 of them to SLVT; 1,360 hold buffers
   * - Global route and repair
     - 15 min
     - no overflow (M2 24%, M3 27% of tracks); setup +10.2 ps, hold
       +10.6 ps on the global-route estimate
   * - Detailed route
     - 6,128 s
     - 14,441 violations after the first pass, 0 after the fifth
   * - ECO (``flow/1ghz_eco.tcl``)
     - 58 min in one round
     - see below

The ECO stage
-------------

The first ECO of this run used 1.0's driver. Its measurement of the routed
block at round 0 read setup -6.8 ps and hold +4.6 ps in ``func``, hold
-6.9 ps in ``shift``, and 66 slew misses in each mode (up to 369 ps against
the 320 ps limit at SS, on one high-fanout net). After its first round,
``func`` was clean but ``shift`` still missed hold by 4.5 ps at FF on three
input ports (``squash_id[3]``, ``rslv_id[3]``, ``scan_in[7]``):

.. code-block:: text

   Startpoint: squash_id[3] (input port clocked by clk)
   Endpoint: u_squash.squash_id_q[3]
   Path Type: min
   Corner: FF
    156.2  156.2   clock network delay (propagated)
      0.0  156.2 v input external delay
   ...
    21.3  197.4 v u_squash.squash_id_q[3]/D (SDFHx2_ASAP7_75t_SL)
    185.7  185.7   clock network delay (propagated)
          -4.5   slack (VIOLATED)

The input delay of both modes is taken at the mean clock arrival, which in
``shift`` is another figure than in ``func``, and the driver repaired in
``func`` only, so these endpoints could never be mended. That ECO was stopped
in its second round. The grade's driver repairs each round in both modes,
each session with delay cells of its own, before the one window route.
Only the ECO stage ran again, from the same routed database:

.. code-block:: text

   round 0: setup -6.8 ps, hold -6.9 ps, 0 routing violations, 132 electrical
   ECO round 1: 1 delay cells at 1 hold endpoints                (func)
   ECO round 1: 8 cells changed, 27 nets to reroute
   ECO round 101: 12 delay cells at 12 hold endpoints            (shift)
   ECO round 101: 19 cells changed, 63 nets to reroute
   round 1: repair took 189 s, routing 2114 s
   round 1 shift mode: setup 504.1 ps, hold 5.2 ps, 0 electrical
   round 1: setup 3.7 ps, hold 5.2 ps, 0 routing violations, 0 electrical

Steps and times
---------------

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Time
     - Result
   * - ``make 1ghz THREADS=8``
     - 20c1e29
     - 11,222 s, stopped in the second ECO round
     - synthesis to detailed route as above; the ECO of 1.0's driver left
       shift-mode hold at -4.5 ps
   * - ``make 1ghz THREADS=8``
     - 339c86c
     - 3,313 s
     - only the ECO stage, fill, GDS and the views were redone
   * - ``make 1ghz-signoff THREADS=14``
     - 35c3406
     - 1,254 s
     - nothing rebuilt; timing models against the flat block pass at SS, TT
       and FF; abstract outline and 199 signal pins equal 1.1's; SIGNOFF
       PASS, 28 passed; own checks 5 passed, 0 failed; rows of
       ``itp_1ghz`` written to ``runs/signoff.csv``
   * - ``signoff run signoff/itp_1ghz.toml --release -j 8``
     - 35c3406
     - 1,188 s
     - SIGNOFF PASS, 30 passed (lock, rebuilt and record among them); not applicable: frozen, antenna, levels, faults

The release run started once with ``lock`` not applicable, since the clone
had no lock beside it. It was stopped and run again with the lock in place,
and its ``lock`` check passed.

Checksums (sha256, first 20 digits):

.. code-block:: text

   84afa51bf5edd486d980  build/1ghz/flow/1_synth.v
   384ad49edd8c81abee30  build/1ghz/flow/6_final.odb
   7da7534782a30e12a5a5  build/1ghz/flow/6_final.gds
   687b0ed9e4e7ef2d808c  build/1ghz/handoff/itp.v
   243e0f173f1d745bb2e5  build/1ghz/handoff/itp.spef

The GDS holds a date, so its checksum is this run's only.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (850 MHz, r20)
     - 2.0 (1 GHz, r22)
   * - Setup slack, worst mode and corner
     - +6.4 ps
     - +3.7 ps
   * - Hold slack, worst mode and corner
     - +7.6 ps
     - +7.0 ps
   * - Placed cells (without taps, fill and decap), synthesized cells
     - 38,788, 36,181
     - 40,554, 36,232
   * - Standard-cell area, utilization
     - 5,918 um2
     - 6,079 um2, 52.9% of the core with macros
   * - Wire
     - 351,836 um
     - 344,523 um, 1,154 um of it on M7
   * - LVT, RVT, SLVT of all cells
     - 
     - 99.33%, 0.03% (the 13 ECO delay cells), 0.64% (287 cells, 0.71% of
       the cells other than taps)
   * - Power at the TT workload
     - 99.95 mW
     - 117.69 mW
   * - Static IR drop, VDD and VSS
     - 1.60% and 1.79% (r11 split; 1.79% in r20)
     - 1.22% (8.5 mV) and 1.38% (9.7 mV)
   * - ``clk`` insertion and skew at SS, TT, FF
     - 310.8 / 67.8, 246.4 / 57.2, 208.9 / 51.1 ps
     - 320.5 / 68.1, 258.8 / 60.7, 222.5 / 55.9 ps
   * - ``ring_clk`` insertion and skew at SS
     - 144.8 / 14.9 ps
     - 139.2 / 19.9 ps

The parts of the power, from each sign-off's power check (1.1's from a run
of ``--only power,ir`` on 1.1's final database in the working tree, whose
total equals r20's):

.. list-table::
   :header-rows: 1

   * - Part (mW)
     - 1.1
     - 2.0
   * - Macros, Liberty power and the specification's adders
     - 87.28
     - 102.23
   * - Clock tree
     - 3.98
     - 4.92
   * - Flops
     - 5.24
     - 6.15
   * - Other logic
     - 3.46
     - 4.39
   * - Total
     - 99.95
     - 117.69
   * - of which leakage
     - 2.87
     - 2.90

Power rose by 17.8%, as the clock did (17.6%). Leakage barely moved, because
the workload is judged at TT, where LVT leaks little.

Worst paths
-----------

``scripts/worst_paths`` wrote ``runs/r22_worst_paths.txt`` from the sign-off's
timing reports.

- ``func`` SS setup, +3.7 ps: ``u_read_stage.weight_q[387]`` to
  ``u_score.score_q[11]``, the weight sum. The read register's clock to
  output is 121 ps into 10.8 fF, then 17 LVT cells of the carry-save levels
  and the final adder, one XNOR2 driving 21.7 fF at 148 ps of slew. The
  launch clock arrives 46 ps after the capture clock.
- ``func`` FF hold, +7.2 ps: ``u_update_engine.update_index[52]`` to the
  address pin of ``g_weight[6]``, through a hold buffer, an INVx1, an AO21
  and a placement buffer, against the macro's hold time of 50 ps.
- ``shift`` SS setup, +813.8 ps (``u_ring.cfg_data[7]`` to
  ``u_core_registers.config_copy[7]``, the 1,000 ps crossing bound) and
  ``shift`` FF hold, +7.2 ps (the ``func`` path above).

What the record does not show
-----------------------------

- The first ECO was run with 1.0's driver and stopped; its figures above come
  from its logs. Only the ECO with the grade's driver made the release
  database.
- The SRAMs have typical-only views, so the macro timing, power and drop are
  estimates.
- 1.0 and 1.1 were not rebuilt in this run. Their stage keys are shown equal
  instead: in clean clones of ca4987a and of 35c3406, the key of 1.0's
  synthesis, the patched copy's design description and RTL, and the key of
  1.1's synthesis are byte-equal, and no file that any 1.0 or 1.1 stage
  hashes changed (``git diff ca4987a 35c3406`` on them is empty). The new
  make variables (``FLOW_FLOORPLAN``, ``FLOW_ECO``, ``HANDOFF_MODE_SDC``)
  default to 1.0's scripts and files, and the added constraint files lie
  outside the folders that 1.0's keys list. The patched copy is copied again
  when a document or test case changes, and gives the same design
  description and RTL. This proves that 1.0 and 1.1 rebuild from the same
  inputs, and, with the repeatable builds of runs r18 and r19, the same
  databases at a fixed thread count.

``runs/layout_1ghz.png`` shows the routed grade without filler and decap
cells (``scripts/layout_picture.py`` on the clone's final DEF), drawn as 1.1's
picture: the outer weight columns now hold tables 0 to 2, 3 to 5, 6 to 8 and
9 to 11 from west to east.
