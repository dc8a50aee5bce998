top-l2-01: the release 2.0 top on stand-in strip views (grid and spare outputs)
===============================================================================

What was run
------------

``make l2-top-cts``, ``make l2-top-grt`` and ``make l2-top-route`` with six threads
(``TOP_CORES=6``) in the main checkout, while the 2.0 strip was routed, on the stand-in strip
views that ``make l2-top-strip-views`` writes from the 2.0 strip's clock tree database (one
session a corner). These runs are exploratory: the top stages run again once the strip's own
views exist, since the views are inputs of every top stage, and ``make l2-top-final`` refuses
stand-in views. They decided the top grid over the north band and the handling of the spare
outputs, at commits 8f0174a to 10ebc6f.

The grid generator and denser TopMetal1 straps
----------------------------------------------

The first try of a denser grid in the top's own logic areas (one more TopMetal1 strap of each
supply per pitch, in the grid generator's core grid) stopped the floorplan with PDN-0179. The
grid generator was run again alone, in a session of its own on the stand-in floorplan's
tapcell database, with the 1.0 grid and four variants:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Core grid's TopMetal1 straps
     - Result
   * - 1.0 (one of each supply per 79.8 um pitch)
     - built
   * - 1.0, with a second stripe of each supply a quarter pitch east
     - PDN-0179; PDN-0178 channels reported on TopMetal1 over the whole core
   * - one pattern of four straps (VSS, VSS, VDD, VDD) per pitch
     - the same
   * - the second stripes 2 um wide
     - the same
   * - hand-drawn twins before the grid generator, joined to the 1.0 straps
     - PDN-0178 on Metal1: the generator took the hand-drawn TopMetal1 as obstructions of its
       own band straps and cut them

So the twins are drawn after the generator has built the 1.0 grid (``flow/l2/top_band_straps.tcl``,
run from ``flow/l2/top_pdn_post.tcl``), with copies of the 1.0 via stacks. On the stand-in
floorplan: 106 twins and 2,531 via stacks, one stack left out beside a sun table's Metal5 strap;
the power analysis of OpenROAD reads all shapes of both supplies as connected. The script's
guard against the other supply's TopMetal1 stopped it on a copy with the twins half a pitch
east, where they land on the other supply's straps (``the VDD twin at x 4563.98 um would come
within 4.0 um of VSS TopMetal1 at (4562.04, 2649.28)``). It had also stopped the first version
at a twin whose end came 3.07 um from the north VSS bar, the same gap as the 1.0 strap's own
end; the guard now holds the spacing across x and lets a twin end where its strap ends.

An estimate of the rails' current with OpenROAD's power grid analysis on the stand-in clock
tree database (``analyze_power_grid -enable_em``) gave no figure: the power read on the
stand-in views was infinite or not a number, so no current was compared. The twins' effect is
judged on the rebuilt top's sign-off instead.

Detailed routes
---------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Top as routed
     - Detailed route
   * - twins 29.93 um east of their straps; spare outputs held by obstructions on Via1 and
       Metal2 of each pin's bounding box from global routing on
     - 15,243, 5,916, 5,788, 313, 132, 131, 131, 126, 124 violations in the first nine
       iterations; stopped. The report after iteration 5 lists 132: every one a spare
       cluster's tie net against an obstruction (Metal2 shorts, Via1 shorts and cut spacing),
       the boxes reaching the gates' own inputs
   * - twins 29.76 um east (a whole number of routing tracks), the same obstructions
     - 15,305, 5,869, 5,746, 271, 132, 131: the same violations; so they did not come from the
       twins; stopped
   * - obstructions taken out
     - 14,984 ... 0 violations in 766 s; global route with no overflow (Metal2 16.3%, Metal3
       23.3% used). 40 of 80 spare output pins lay under other nets' Metal1, Via1 or Metal2
       (``scripts/spare_access.tcl``, counting each pin's own Metal1 shapes)
   * - Metal2 obstructions over the spare outputs' own Metal1 shapes during the detailed
       route only (``flow/l2/drt_hold.tcl``, ``flow/l2/drt_release.tcl``)
     - 15,022, 5,813, 5,899, 206, 37, 18, 18, 0 violations in 1,330 s; all 80 spare output
       pins free, none even under the gates' own tie nets

A try of clearing the covered pins after the route instead (the covering nets routed again
around obstructions, ``clear_spare_outputs``) stopped in the router on DRT-1231, a sun table's
data pin (``u_sun_seq/u_table0/u_macro/A_DIN[1]``) without an access point, the trap that the
1.0 top's own repair stages meet. The hold during each route serves instead, and that procedure
was removed (5b4d7ca).

The stand-in top then went through ``make l2-top-eco`` (4,628 s): the ECO's full detailed
route, with the spare outputs held, ended with 0 violations after 13 iterations (70 minutes on
six threads, about four used). ``make l2-top-antennas`` stopped in its first try on DRT-1231
at a sun table's clock pin (``u_sun_seq/u_table1/u_macro/A_CLK``) and went on to its second
try with that net cleared, as the 1.0 stage does; the run was stopped there to free the
machine for CI, since the stand-in top serves no release.

Report excerpts
---------------

The grid generator on the 1.0 grid with a second TopMetal1 stripe of each supply::

    [WARNING PDN-0178] Remaining channel (9.6000, 60.2600) - (4675.2000, 2914.6000) on TopMetal1 for nets: VSS, VDD
    [ERROR PDN-0179] Unable to repair all channels.

The first detailed route, report after iteration 5 (``5_route_drc.rpt-5.rpt``)::

    violation type: Short
        srcs: obstruction:  obstruction:  net:spare_west_0_tielo_1_net
        bbox = (75.2950, 319.0550) - (75.4900, 319.3450) on Layer Metal2

``scripts/spare_access.tcl`` on the route without and with the hold during the route::

    FAIL: spare access: 40 of 80 spare output pins under another net's Metal1, Via1 or Metal2
    PASS: spare access: 80 spare output pins, none under another net's Metal1, Via1 or Metal2 than its own inputs' nets

The stand-in top after its ECO route (``make l2-work-pictures``): ``scd_l2_standin_route.png``,
with the twins visible as the denser TopMetal1 straps over the north band.
