Run r19: release 1.0 rebuilt, with checksums, worst paths and DRC draws
=======================================================================

Release 1.0 is commit 35af58c (``doc/releases.rst``). Every commit after it up
to b57205a changed documents and run records only, so b57205a builds 1.0 from
the same inputs. We cloned b57205a to ``/work/r19a`` (a path of the same
length as r18a's) and ran ``make signoff THREADS=6`` there in the login
environment, with nothing else changed in the clone.

.. code-block:: text

   SIGNOFF PASS itp: 29 passed; not applicable: frozen, antenna, levels, faults, record
   5 passed, 0 failed
   rc=0

``make signoff`` took 12,264 s (r18: 13,779 s, with a second build beside
it). Its ``--record`` left ``runs/signoff.csv`` unchanged, and every hand-off
view that it wrote equals the committed one byte for byte. The figures equal
r18's: setup +6.4 ps, hold +7.6 ps, 36,081 synthesized cells, die 36,616 um2,
standard-cell area 5,912 um2, 351,429 um of wire and 100.02 mW at the TT
workload.

Checksums
---------

A later build of 1.0 can be compared with these without the clone. They hold
for a checkout at a path of this length and 6 threads (see r18 for the path
length).

.. list-table::
   :header-rows: 1

   * - File
     - sha256
   * - ``build/flow/1_synth.v``
     - 367a75fe828b4c360a3e598e4805fcd3b42548297e218ff7649a19688328fe9b
   * - ``build/flow/6_final.odb``
     - 1bda712cca7bcf8f187b9f9d0397d25914039a8dc4b4b864a86de12b7a6c67af
   * - ``build/flow/6_final.gds``
     - 0e91d0c295e7c23353eae43a9391b8e1b1994d91eb67c484ba1455ed43acf26e
       (holds the date of the stream, so it differs between builds)

Worst paths
-----------

``scripts/worst_paths`` took the worst setup and hold path of each mode at SS
and FF from the sign-off timing reports into ``runs/r19_worst_paths.txt``.

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Slack (ps)
     - Path
   * - func, SS, setup
     - +6.4
     - ``u_read_stage.weight_q[399]`` to ``u_score.score_q[23]``, the adder
       tree of one way. It leaves through an INVx1 that drives 11 fF at a
       176 ps slew, then 16 cells of XOR, majority and AO logic.
   * - func, SS, hold
     - +27.7
     - ``u_score.score_q[94]`` to the scan input of ``u_score.score_q[83]``,
       a direct scan hop
   * - func, FF, setup
     - +355.2
     - ``squash_id[2]`` through a hold buffer, its input buffer and two ECO
       delay cells to
       ``u_squash.squash_id_q[2]``
   * - func, FF, hold
     - +7.6
     - ``u_read_stage.weight_q[686]`` through the update's step logic to the
       write data ``wd_in[46]`` of weight table 10, against the macro's
       50 ps hold time
   * - shift, SS, setup
     - +914.7
     - ``u_ring.cfg_data[3]`` to ``u_core_registers.config_copy[3]``, bounded
       at one ``clk`` period
   * - shift, SS, hold
     - +30.1
     - a scan hop between two record-table flops
   * - shift, FF, setup
     - +1,049.9
     - as at SS
   * - shift, FF, hold
     - +8.3
     - ``u_read_stage.weight_q[683]`` to the write data of weight table 10,
       as in func

DRC draws
---------

The drc check draws 77 of the die's 384 windows. Three further draws, each
with its own ``--seed`` and ``--out`` (``signoff run signoff/itp.toml --only
drc --seed N -j 2``), ran side by side on the same GDS, so together with the
main draw they cover up to 308 windows (draws may overlap):

.. code-block:: text

   --seed 11: PASS  drc  3 of 3 items passed, 2692 s   (36299 markers in 16 rules that stock blocks break too, not judged)
   --seed 23: PASS  drc  3 of 3 items passed, 2678 s   (34147 markers in 17 such rules)
   --seed 37: PASS  drc  3 of 3 items passed, 2767 s   (35028 markers in 17 such rules)

Cell counts
-----------

The counts below are the only ones that the README and the plan use.

.. list-table::
   :header-rows: 1

   * - Count
     - Cells
   * - Synthesized netlist, standard cells
     - 36,081, of them 3,910 buffers and 2 tie cells
   * - Sign-off's size count (synthesized netlist without buffers and ties)
     - 32,169
   * - Final netlist, standard cells without filler and decap cells
     - 43,266, of them 4,528 tap cells
   * - Sign-off's placed cells (final netlist without taps)
     - 38,738
