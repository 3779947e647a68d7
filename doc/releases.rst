Releases
========

Each release is named by the commit whose ``make`` target builds it. The
build of a release depends only on the files that its target reads, so later
commits that change documents, records or the other release's files rebuild
it byte for byte. The run record gives the sign-off, the checksums of the
release build and the worst paths.

.. list-table::
   :header-rows: 1

   * - Version
     - Commit
     - Date
     - Built by
     - Signed off in
     - Changes
   * - 1.0
     - 35af58c
     - 2026-12-23
     - ``make signoff``
     - ``runs/r18_release.rst``, rebuilt in ``runs/r19_release_records.rst``
     - first release: the whole block from RTL to GDS, with hand-off views
       under ``handoff/``
   * - 1.1
     - 4e23de4
     - 2026-12-23
     - ``make fold-signoff``, after ``make signoff`` of 1.0
     - ``runs/r20_release_1_1.rst``
     - address bits 45:21 folded into the tag, by a functional ECO on the
       routed database of 1.0 (patches in ``eco/fold``); timing models in
       ``handoff/1.1/`` at that commit, abstract and pin order those of 1.0
   * - 2.0
     - 35c3406
     - 2026-12-23
     - ``make 1ghz-signoff``
     - ``runs/r22_release_2_0.rst``
     - the 1 GHz grade: 1.1's RTL built from RTL to GDS at 1,000 ps in 1.1's
       outline, pin positions and pin order, with its own settings,
       constraints, floorplan step and ECO driver; views in
       ``handoff/1ghz/``
   * - 1.2
     - 2b0bd44
     - 2026-12-24
     - ``make fold-signoff``, after ``make signoff`` of 1.0
     - ``runs/r26_releases_1_2_and_2_1.rst`` (first signed off at d912e41 in
       ``runs/r24_releases_1_2_and_2_1.rst``, with the model check missed)
     - 1.1's layout with timing models over the pins' transitions and the
       outputs' loads, both modes in one pair per corner (``handoff/1.2/``,
       written at eb512b6), and the step table of every output at each
       corner (``handoff/1.2/itp_steps_*.txt``), against which the model
       check's bar in a step segment is set
   * - 2.1
     - 2b0bd44
     - 2026-12-24
     - ``make 1ghz-signoff``
     - ``runs/r26_releases_1_2_and_2_1.rst`` (first signed off at d912e41 in
       ``runs/r24_releases_1_2_and_2_1.rst``, with the model check missed)
     - 2.0's layout with the same kind of models (``handoff/1ghz/``, written
       at a92d74a) and step tables (``handoff/1ghz/itp_steps_*.txt``)
   * - 1.3
     - 8166322
     - 2026-12-25
     - ``make signoff``
     - ``runs/r28_clock_driver_eco.rst`` (layouts built from RTL in
       ``runs/r27_releases_1_3_and_2_2.rst``)
     - the register ring's frame format mended, so that a frame cut by a
       ring reset is lost at every hop; the fold of 1.1 in the RTL; built
       from RTL with 1.0's stages and settings and an ECO stage that also
       mends clock drivers; views in ``handoff/``, abstract and pin order
       those of 1.1
   * - 2.2
     - 8166322
     - 2026-12-25
     - ``make 1ghz-signoff``
     - ``runs/r28_clock_driver_eco.rst`` (layouts built from RTL in
       ``runs/r27_releases_1_3_and_2_2.rst``)
     - the same RTL as 1.3 at 1,000 ps, with 2.0's stages and settings and
       the same ECO stage; views in ``handoff/1ghz/``, abstract that of 2.1

1.2 and 2.1 are signed off by ``signoff`` (SIGNOFF PASS in ``make signoff``
and ``make 1ghz-signoff`` and under ``--release``) at 2b0bd44, where the
project's own timing-model check, which those targets run, passes them
within the bars of the plan (Check of the models). Their models and views
are those of d912e41; the commit adds the step tables.

Releases 1.3 and 2.2 mend the register ring (the frame format of the
interface, Register ring) and are built from RTL by ``make signoff`` and
``make 1ghz-signoff``. Both are signed off at 8166322: SIGNOFF PASS under
``--release`` (30 passed each) and in the two targets (run r28, on the
layouts of run r27 with the ECO stage run again). Releases 1.0 to 2.1
build at their own commits, since the tree's RTL has changed (README,
Releases).
