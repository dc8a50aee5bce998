checks-01: the project's own physical checks, first runs
=========================================================

What was run
------------

Four checks that sign-off does not make were added with their make targets in
``flow/common/checks.mk``. Each reads the levels' databases, netlists, SPEF and the
sign-off current files, builds nothing, and ends with a ``PASS:`` or ``FAIL:`` line and a
non-zero exit on failure.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Target
     - Scripts
     - Judgement
   * - ``check-current``
     - ``supply_shapes.tcl``, ``current_density.py``
     - Every grid wire and via of each rail at 1.25 times the sign-off current, under 70%
       of half of the technology LEF's ``DCCURRENTDENSITY``, per layer and rail.
   * - ``check-trunk``
     - ``clock_trunk.tcl``
     - Every segment of the nets from ``clk`` to each strip's ``clk`` pin at least twice the
       layer's LEF width.
   * - ``check-handoff``
     - ``handoff_depth.tcl``
     - Register stages from each hand-off output through the top to the neighbour's
       input, with the strips' own output and input registers, at most 4.
   * - ``check-flat``
     - ``flat_timing.tcl``, ``flat_timing_verdict.tcl``
     - Setup and hold of the top with four strip netlists and their SPEF, one corner a
       session, against the top timed with the strip's Liberty view.

RESULTS
