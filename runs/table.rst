Runs
====

Every run that decided something, with the stage it reached. Slack is setup at
SS with 5% OCV and 35 ps of uncertainty, with ideal clocks and placement
parasitics; hold is at the same corner. Area is standard-cell area without
macros. No run has reached routing yet, so overflow and DRC count are not
measured.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Tables
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - r01
     - 4c3a3a9
     - 10, 12, 14
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 3,924 to 4,607
     - r01_table_count
   * - r02a
     - 4c3a3a9
     - 14
     - placement
     - -235.5
     - -134,703
     - 
     - 
     - 
     - 
     - r02_placement
   * - r02b
     - 4c3a3a9 and a trial patch
     - 14
     - placement
     - -75.0
     - -7,736
     - 
     - 
     - 
     - 
     - r02_placement
   * - r02c
     - b1c795d
     - 14
     - placement
     - -47.2
     - -192
     - 
     - 
     - 
     - 
     - r02_placement
   * - r02
     - 92381a0
     - 14
     - placement
     - -19.6
     - -56.2
     - +3.2
     - 
     - 
     - 5,127 (before placement repair)
     - r02_placement
   * - r03
     - 6f95a2b
     - 14
     - placement (CI from a clean clone)
     - 0.0
     - 0.0
     - 
     - 
     - 
     - 
     - r02_placement
