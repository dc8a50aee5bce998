checks-02: flat timing on each corner's wires, and where the strip's views are optimistic
========================================================================================

What was run
------------

``make check-flat`` ran on the strip of runs/strip-eco-02 and the top of runs/top-eco-03, at
every corner, once with the check of commit 5ee84ee and once with that of commit f4a2c58.
Before, both levels read their nominal ``6_final.spef`` at every corner and the top read the
strip's views of runs/strip-eco-02, which were written from that same nominal SPEF. After,
each session reads the corner's own SPEF of both levels, and the views are written by
``views.tcl`` from the strip's own slow, typical and fast SPEF (``extract_corners.tcl``).
No sign-off run had exported these databases, so the netlists were written from each
``6_final.odb`` by ``write_verilog``, and both levels' corner SPEFs by ``extract_corners.tcl``
(the flow's ``6_final.v`` of the top leaves out its antenna cells, and 203 loaded drivers then
read as partly unannotated). Typical wires are nominal, so the typical figures did not move.

With the top's corner SPEF and the strip's earlier nominal-wire slow view, the top's own timing
reads -0.328 ns setup on 17 endpoints at the slow corner, -0.064 ns hold at the fast corner and
-0.037 ns at the typical one, which are the figures of the top's sign-off run in
runs/top-eco-03. The extraction therefore reads the top as sign-off does.

.. list-table:: Flat and the top's own timing, runs/strip-eco-02 with runs/top-eco-03 (ns)
   :header-rows: 1

   * - Corner
     - Timing
     - Setup between registers, before
     - After
     - Hold between registers, before
     - After
   * - slow
     - flat
     - -0.066 (1)
     - -0.719 (46)
     - -0.036 (1)
     - +0.008
   * - slow
     - through the views
     - +0.016
     - -0.577 (43)
     - -0.036 (1)
     - +0.008
   * - fast
     - flat
     - +4.448
     - +4.744
     - +0.033
     - +0.027
   * - fast
     - through the views
     - +4.515
     - +4.807
     - +0.042
     - +0.027
   * - typical
     - flat
     - +2.804
     - +2.804
     - +0.027
     - +0.027
   * - typical
     - through the views
     - +2.898
     - +2.898
     - +0.027
     - +0.027

The worst setup path is ``u_strip3/u_ring/dem_ready`` to ``u_dem_loader/dem_data[37]`` in both
cases. Every stage of it is 7 to 10% slower on the slow corner's wires::

    before  0.262  6.647 ^ u_strip3/wire9999/X (sg13g2_buf_8)     -0.066 slack (VIOLATED)
    after   0.278  6.949 ^ u_strip3/wire9999/X (sg13g2_buf_8)     -0.719 slack (VIOLATED)

The slow view alone moves the top's own figure from -0.328 to -0.577 ns, so the top's
sign-off of runs/top-eco-03 was 0.25 ns optimistic on this path through the nominal-wire view.

Strip boundary
--------------

Each strip pin of ``u_strip1`` (hand-off to both neighbours) and ``u_strip3`` (end strip) was
timed flat and through the views, with ``report_checks -through`` the pin flat and ``-to`` or
``-through`` it at the top, on the corner wires. The table gives by how much the views read
the worst path through a pin better than flat (positive is optimistic), as the largest over
both strips.

.. list-table:: Views against flat timing at the strip's pins (ns)
   :header-rows: 1

   * - Pins
     - Hold, slow
     - Hold, fast
     - Setup, slow
     - Setup, fast
   * - Inputs from the top (``px_``, ``sun_``, ``cfg_``, ``dem_``)
     - +0.250
     - +0.117
     - +0.354
     - +0.120
   * - Hand-off between strips (both views)
     - +0.121
     - +0.063
     - +0.500
     - +0.164
   * - Outputs to the top (``cl_``, ``dem_ready``)
     - +0.146
     - +0.038
     - +0.155
     - +0.075
   * - Memory test and scan pins
     - +0.262
     - +0.143
     - +0.293
     - +0.106

Flat, the worst paths through these pins read +0.58 ns of hold at the slow corner and
+0.11 ns at the fast one, and -0.719 ns of setup (the path above).

Three differences make the views optimistic. The named ones, the clock port's driving cell
and several corners in one session, are already out of ``views.tcl``.

1. ``write_timing_model`` leaves out the 5% derate. The strip's setup and hold arcs are timing
   checks, which the top does not derate, so the strip's own clock latency and input logic go
   without it. At ``px_data[42]``, slow corner and nominal wires, the strip's session reads a capture latency of
   2.003 ns (late) and 0.100 ns of data (early) with a hold time of 0.239 ns, and the view's
   hold arc is 1.563 = 2.003 / 1.05 - 0.239 - 0.100 / 0.95. The setup arc of
   ``hn_max_in[41]`` is likewise -1.033 = 0.398 + 0.628 / 1.05 - 1.927 / 0.95.
2. The view is written with an ideal edge at ``clk``, but the top's trunk gives the strips'
   clock pins 0.22 to 0.29 ns of slew at the slow corner and 0.11 to 0.19 ns at the fast one.
   The strip's first clock buffer then takes 0.1 ns longer flat at the slow corner, so the view
   reads input hold and output setup optimistic and the opposite checks pessimistic.
3. The input ports are also timed with ideal edges, and the arcs are single values. The top
   delivers up to 0.79 ns of slew at ``cfg_thresh`` and 1.31 ns at ``hn_max_in``, so the first
   stage inside takes longer flat (0.078 ns at ``px_data[42]``). The view then reads input setup optimistic
   and input hold pessimistic. At the outputs, the view's delay tables take the top's net as a
   lumped load.

At ``px_data[42]`` (slow corner, nominal wires) these add up to the measured difference::

    flat   clk pin 1.919 -> capture 4.030, data pin 4.427 -> D 4.605, hold 0.240   slack 0.785
    views  clk pin 1.919, hold arc 1.563                                          slack 0.915
    derate 0.101 + clock-pin slew 0.108 - input slew 0.078 = 0.131

Written with the top's clock-pin slew (``set_input_transition`` on ``clk``, a trial on
``u_strip1``), the views' input hold fell to +0.105 ns at the slow corner and +0.055 ns at the
fast one, but output hold rose to +0.250 and input setup to +0.464 ns. The slew only removes an
error that offset the others, so it was not kept.

Margin
------

On ``u_strip1`` and ``u_strip3``, the views' timing at the strip's pins is no better than flat
by more than 0.27 ns of hold and 0.50 ns of setup at the slow corner, and 0.15 ns of hold and
0.17 ns of setup at the fast one. The first cause alone is 5% of the strip's clock latency and input logic, about 0.20 ns
at the slow corner (latency up to 4.08 ns in the view) and 0.10 ns at the fast one (1.90 ns),
and the clock-pin slew adds 0.11 and 0.04 ns. Timing through the views needs these margins
on paths into and out of the strips, or the check arcs must be written from the derated
session. Flat timing on each corner's wires judges them without a margin.

What failed or was not checked
------------------------------

- Flat setup fails at the slow corner: -0.719 ns on 46 endpoints, 44 of them from
  ``u_strip3/u_ring/dem_ready`` and two from the sun table's read data (``A_DOUT[35]`` and
  ``A_DOUT[41]``, -0.056 and -0.014 ns, the same through the views).
- The boundary table covers ``u_strip1`` and ``u_strip3``. ``u_strip0`` and ``u_strip2`` were
  not compared pin by pin, and only the functional mode was timed.
- The earlier layout's -0.436 ns against -0.046 ns (runs/top-route-01) was not rerun, so its
  share of each cause is not known.
- The netlists and SPEFs were written here from the saved databases, not taken from sign-off
  runs. Only the top's figures were compared with sign-off's. The strip's corner SPEFs were
  not compared with a sign-off extraction of runs/strip-eco-02.
- ``strip-views`` ran as ``make -n`` prints its command, outside the stage runner, on a copy
  of the saved strip. It wrote the three SPEFs and views, and the views equal those used above.
- The top's extraction also sets the cut layers to 20 ohm a via. OpenRCX wrote the strip's
  SPEF byte for byte the same with the platform's values and with 2,000 ohm, so that step has no
  effect, and ``extract_corners.tcl`` leaves it out.

The check was seen to fail with the top's corner SPEFs missing: every session stopped on
``FAIL: flat timing flat slow: no input .../slow_1p08V_125C.spef``, and the verdict listed no
figures for all six sessions.
