strip-pass-04: the strip from synthesis with the row copy held in a region
===========================================================================

What was run
------------

Three strip runs from synthesis, side by side with four threads each (``make strip-route
NUM_CORES=4``), on the RTL and constraints of commit 30a7888, to test the cause that
runs/strip-pass-03 drew from its placement picture: the corrector's own cells spread through
the row copy's registers. Each try changed one thing:

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Try
     - Change
     - Result
   * - a
     - The flow's own mode budgets every port at the old inside share of 65% until the tree is
       built; the tree stage reads the shares by group again
     - Global placement ended at an HPWL of 2.92e9 (3.36e9 in strip-pass-03, 2.83e9 in the pass
       of runs/strip-eco-02), and the row copy stood as one block again. Global route: no
       overflow, 30.77% of the resources used. Hold repair at global route took 1,210 s and left
       -0.167 ns on scan data (``g_entry[29].entry_q[42]/SCD``). Detailed route: 1,926 s, no
       violations; antenna repair took two more rounds. Kept aside.
   * - b
     - The row copy (``u_illum/u_copy``) held in a placement region of 2,150 x 300 um at the
       strip's south-west corner during global placement, released before legal placement
       like the lanes' region; the port shares by group unchanged
     - Global placement HPWL 3.78e9, with the row copy as one block and the corrector's logic
       east of it and in the band under the banks (``scd_strip_place.png``). Global route: no
       overflow after the first round, in 48 s, 32.57% of the resources used. Setup after the
       route's repair +0.001 ns; hold repair (1,412 endpoints) took 754 s and left one endpoint
       at -0.066 ns (``g_bank[0].wdata_q[23]/SCD``, scan data). Detailed route: 2,056 s, no
       violations; the route stage's antenna repair went 149 -> 44 -> 0 nets at global route,
       then 19 and 2 after detailed routing, each round ending with no violations. Kept
       (commit 5d6e07c).
   * - c
     - Both changes
     - Global placement HPWL 3.40e9, the cleanest picture of the three. Global route had no
       overflow, but hold repair had not ended after 35 minutes, so the try was stopped.

Finding
-------

Both single changes cleared global routing at once, where the nine tries of strip-pass-03 did
not clear it in up to 160 extra iterations. The cause was the placement of the row copy: with
the port shares by group, the timing-driven global placement (whose own repair grew the area
by 7.2%) no longer kept the row copy's 3,072 registers together, and the corrector's nets then
crossed its densest gcells. The region fixes the place of the row copy itself, so it does not
depend on how the placer weighs port paths; try a's change would have placed with budgets that
the strip does not sign off against. Try b is therefore the one kept.

The stamps of try b's build carried over unchanged to the project's build, which then went on
from the route stage (strip-final, strip-eco, views). Its figures are in the run table and in
the next records.

Known defects of the change
---------------------------

- ``unit_region`` in ``flow/scd_strip/regions.tcl`` reuses the variable ``name`` for each
  instance, so its closing message names the last instance looked at instead of the region.
  The regions themselves are created with the right names before the loop. The file is left as
  it ran, since an edit would rerun the strip from the floorplan.
