Runs
====

Each row is one run of a level, with the last stage that it reached. Slacks
are setup (WNS, TNS) at SS and hold at FF where the clock tree exists; before
it, hold is read with ideal clocks and only shows the work left for repair.
Synthesis rows are read without wires, and every row before sign-off rests on
the SRAM's typical view, so those figures are estimates. Area counts standard
cells and SRAMs, without taps and fillers. The record named in the last
column gives the paths, the cause and the fix.

.. csv-table::
   :file: runs.csv
   :header-rows: 1
