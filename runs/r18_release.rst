Run r18: release 1.0 at 35af58c
===============================

Release 1.0 is commit 35af58c (``doc/releases.rst``). In the clean clone r18a
(``/work/r18a``, see ``runs/r18_two_clean_clones.rst``) ``make signoff
THREADS=6`` ended SIGNOFF PASS and exited 0 in 13,779 s. ``signoff run
signoff/itp.toml --release -j 3 --out build/signoff-release`` then ran on the
same built files. It was started when ``make signoff`` had written every view
and had begun its own sign-off run, so the two sign-off runs overlapped and
shared the machine. It took 3,435 s.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      8 of 8 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS itp: 30 passed; not applicable: frozen, antenna, levels, faults

The figures equal those of ``make signoff`` in both clones: setup +6.4 ps,
hold +7.6 ps, die area 36,616 um2, standard-cell area 5,912 um2, 351,430 um
of wire and 100.02 mW at the TT workload. The drc deck ran on 77 of the die's
384 windows, as at every run. At the time, the pending list held one row, the project's own note
that the locked IR-drop limit gives the block the whole 2%. No check failed
under it, and run r19 removed it: the block is one level, so the 2% per rail
is its own budget. Run r19 also adds what this record lacked: the checksums
of the release build, its worst paths and three further DRC draws.
