Run r21: first placement and tree of the 1 GHz grade
====================================================

The grade's first build went from release 1.1's patched copy through
synthesis at 1,000 ps, the 1.0 floorplan and grid, placement and the clock
tree, in the working tree at 8 threads (``make 1ghz-cts``). Synthesis mapped
to LVT alone. Nothing else of the 850 MHz flow was changed.

Synthesis gave 36,254 cells (3,982 buffers and ties), against 36,181 for
1.1's copy at 1,176 ps, so the outline starts at 50.07% utilization, as
1.1 did. Global placement took 496 s.

Placed paths by class
---------------------

``scripts/path_classes.tcl`` on the placed database, at SS with ideal clocks
and placement parasitics, before any timing repair:

.. code-block:: text

   class                                    slack (ps)  failing  worst path
   request ports to registers                    392.7        0  req_valid -> u_request_stage.ready_q/D
   resolve and squash ports to registers         255.6        0  rslv_valid -> u_record_table.rslv_valid_q/D
   hashes to the macro address pins               27.6        0  u_request_stage.pc_q[15]/QN -> g_weight[13].u_weight.u_macro/addr_in[5]
   SRAM to the read registers                    519.8        0  g_target[5].u_target.u_macro/rd_out[2] -> u_read_stage.candidate_q[5]/D
   weights to scores                            -112.1       12  u_read_stage.weight_q[532]/QN -> u_score.score_q[35]/D
   scores to pick                                 48.1        0  u_score.score_q[80]/QN -> u_pick.low_margin_q/D
   update to the macro write data                153.5        0  u_read_stage.weight_q[735]/QN -> g_weight[11].u_weight.u_macro/wd_in[30]
   registers to the ports                        129.2        0  rslv_ready_reg/QN -> req_ready

Only the sum from the read registers to the score registers failed. Its
worst path starts at table 8's read register in the west channel and crosses
to the east channel before the first full adder:

.. code-block:: text

     2    1.9   37.6   63.9   63.9 ^ u_read_stage.weight_q[532]/QN (SDFHx1_ASAP7_75t_L)
     3   17.5   39.8   33.9   97.7 ^ place7447/Y (BUFx6f_ASAP7_75t_L)
     2   20.0   43.9   62.4  160.1 ^ place7446/Y (BUFx6f_ASAP7_75t_L)
     1    9.1   65.1   92.5  252.6 ^ _51650_/Y (MAJx2_ASAP7_75t_L)
   ...
                56.5    5.9 1039.6 ^ u_score.score_q[35]/D (SDFHx1_ASAP7_75t_L)
                            -112.1   slack (VIOLATED)

The adder takes its first carry-save level from tables 3c to 3c+2, but the
floorplan deals the tables round the four outer columns (table t in column
t mod 4), so every group of three mixes both sides of the die. The 850 MHz
grade's worst path (r19) has the same crossing and closed at 1,176 ps with
6.4 ps. Repair at placement had also sized 236 flops, most of them read
registers, to RVT SDFHx2, with 94 to 99 ps of clock to output against 64 ps
for the LVT flop.

After the tree
--------------

The tree stage's repair (214 s for setup, 80 s for hold) brought every class
to positive slack at SS with propagated clocks: weights to scores +2.9 ps,
the index stage +12.3 ps, the pick +10.5 ps. It used SLVT for 578 cells
(1.29%) and added 1,146 hold buffers.

Fixes for the next run
----------------------

- The grade's floorplan step exchanges the places of tables 0 to 11, so that
  column WA holds tables 0 to 2, WB 3 to 5, EB 6 to 8 and EA 9 to 11, and each
  first carry-save level is formed beside its own column.
- RVT is barred from repair as well as from synthesis.
- The grade's shift mode gets its own file with the 1,000 ps reset and
  crossing bounds.
- The grid gets M7 straps at 10.8 um and M5 straps at 3.6 um (from 21.6 and
  5.4 um). 1.1's drop map, with its currents scaled to the grade's power
  (about 118 mW), read 2.06% on VDD and 2.10% on VSS on 1.0's grid and 1.21%
  and 1.38% with both changes, on 1.1's placement. The loss on VSS lies in
  the target macros' bars and the one M7 strap of each net above them, and on
  VDD in the M1 and M2 rails beside the macro halos.

Not run: routing, extraction and sign-off of this database, which was
superseded by the fixes above.
