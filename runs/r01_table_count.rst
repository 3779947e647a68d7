Run r01: first synthesis and the table count
============================================

We synthesized the full-size RTL at three table counts to set ``NUM_TABLES``.
Each run used the flow's synthesis stage (Yosys with ``read_slang``, generic
synthesis flattened with hierarchical names, ABC's speed script, LVT then RVT
cells, SS Liberty). Only the table count was changed, by a top-level parameter
override. The RTL was the first complete version, before the testbench had run
on it.

.. list-table::
   :header-rows: 1

   * - ``NUM_TABLES``
     - All cells
     - Buffers and ties
     - Logic cells
     - Cell area (um2)
   * - 10
     - 32,182
     - 3,546
     - 28,636
     - 3,924
   * - 12
     - 33,754
     - 3,665
     - 30,089
     - 4,316
   * - 14
     - 36,451
     - 3,842
     - 32,609
     - 4,607

Cell area is the Yosys chip area less the macros (702.24 um2 for each weight
table and 361.15 um2 for each target way).

Each table adds about 1,000 logic cells (read registers, its share of the adder
trees, its history fold, its index field in every record and its training
step). Even 14 tables stay well short of the 48,000 cells of the estimate, so
14 comes nearest and we set ``NUM_TABLES`` to 14. With 14 tables the floorplan
needs the fifth weight column.

The estimate of 48,000 cells was made before any RTL existed. The synthesized
block is about a third smaller, and we add no logic to reach a size. Scan
flops, the clock tree and timing repair will add cells and area after this
point.

Not checked in this run: timing (the synthesis report has no wires), and the
SLVT share (no SLVT cells are allowed in synthesis, so it is 0%).
