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

Sign-off
--------

FILLED IN BELOW FROM THE RUN.

What failed or went unchecked
-----------------------------

- This is not a clean-clone run: the ECO stage ran by hand on a copy of
  r16a's build at 3 threads, while r16's clones were at sign-off.
- The corner-spacing marker of the window route stays open (above).
