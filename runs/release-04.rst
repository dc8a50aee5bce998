release-04: release 1.0 rebuilt under the constraints that time scan_en in shift
===============================================================================

Why
---

Since a112c09 the shift mode holds no case on ``scan_en`` at either level, so the switch
between shift and capture is timed at every scan flop's select. Releases 1.0 to 1.2 had not
been signed off on a build since then. ``make signoff`` at 806909c, from a clean checkout,
fails at the strip's sign-off on three items that ``tb/pending`` does not list (the figures of
that run; the strip's have not been read on this machine's build yet):

- ``scd_strip:clocks:port_skew/shift/slow_1p08V_125C/clk``: 1.435 ns against 1.2, worst
  ``u_ring/g_bank[3].wdata_q[13]`` at 4.145 ns, mean 2.71 ns, 17 of 7,292 port registers over;
- ``scd_strip:record:exceptions``: 2, recorded as 3;
- ``scd_strip:record:timed_endpoints``: 52,795, recorded as 45,428.

The two record figures were recorded before a112c09 (whole run at e109982), when a case on
``scan_en`` left the shift paths untimed. The port-skew item is the same miss that the 1.3 and
2.0 strips list: with no case on ``scan_en``, every scan flop is a port register in shift,
and the memory banks' write-data registers stand on the strip tree's latest branches.

What was run (commit 806909c, this machine)
-------------------------------------------

The build folder was empty. ``make strip-views NUM_CORES=4`` and, beside it, ``make top-close
TOP_CORES=8``, the pinned thread counts of release 1.0. So that the top could start before
the strip's views exist, the strip's committed abstract and timing views (``views/scd_strip.lef``
and ``views/scd_strip_{slow,typ,fast}.lib``) were copied first into the strip's closing
results folder, where ``make strip-views`` writes them and the top reads them. Each level's
sign-off holds those views equal to the built ones (its ``rebuilt`` check), so a later
``make strip-views`` that writes other content shows in that check and makes every top stage
run again (the stages hash their inputs' content).

Stage times on this machine, about twice those of runs/release-03::

    strip-synth 60 s, strip-floorplan 42 s, strip-place 1571 s, strip-cts 161 s,
    strip-route 7730 s (0 violations after 3 iterations), strip-final 325 s,
    strip-eco running at the end of this work
    top-synth 18 s, top-floorplan 19 s, top-place 465 s, top-cts 147 s, top-grt 201 s,
    top-route 1537 s, top-eco 5727 s, top-eco-fix 3 s, top-antennas 2259 s, top-close 398 s

``make top-final`` then wrote the top's final database (6_final.odb, its SPEF and netlist)
and stopped, as it must, at the GDS step, since the strip's GDS did not exist yet; that stage
is not stamped and runs again.

The top's timing checks on that database, with the strip read through the copied views::

    signoff run signoff/scd.toml --only slack,clocks,electrical,sdc,constrained,exceptions,corners,parasitics,record \
        -j 6 --out build/signoff/scd.pre

    PASS  parasitics 3 of 3, electrical 28 of 28, slack 60 of 60, corners 15 of 15,
          clocks 33 of 33, constrained 26 of 26, exceptions 3 of 3, sdc 31 of 31
    FAIL  record       6 of 8 items passed
            fail exceptions: 13, recorded as 14 (within 0.02)
            fail timed_endpoints: 22576, recorded as 20226 (within 405)
    figures: setup_slack_ns=0.25557 hold_slack_ns=0.070666 timed_endpoints=22576
             exceptions=13 excepted_endpoints=1012

Read from its report:

- The layout is 1.0's: setup +0.2556 ns and hold in func at the fast corner +0.09154 ns are
  the recorded 1.0 figures (0.255569 and 0.09154).
- The worst hold is now ``scan_en`` to ``u_sun_seq/u_table0/rdata[41]/SCE`` in shift at the
  fast corner, +0.0707 ns; ``scan_en``'s setup in shift is +23.86 ns slow.
- Port skew in shift at the top passes at every corner: clk 0.325 ns slow (2,098 port
  registers), aclk 0.126 ns, tck 0.045 ns, against 1.2 ns.
- So the top's sign-off under the current constraints fails only its record of exceptions and
  timed endpoints, which moved with the constraints, as the strip's did.

Not run in this work
--------------------

The strip's closing stages (strip-eco, strip-close, strip-eco-final, strip-views), the top's
final stage with the strip's GDS, ``make views``, and both levels' whole sign-offs; so the
strip's port-skew figure above has not been read here, and neither level has been recorded
again. Remaining: ``make signoff SIGNOFF_FLAGS="--record -j 6"`` once the strip's stages have
run (the strip's port-skew miss is listed in ``tb/pending`` with the figure of the run at
806909c, to be confirmed by it), then the README's release 1.0 rows from those runs.
