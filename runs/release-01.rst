release-01: sign-off under the release bars, both levels
========================================================

What was run
------------

``signoff run signoff/scd_strip.toml --release -j 4 --out build/signoff/scd_strip.release``
at commit e74e24a (started 07:20) and ``signoff run signoff/scd.toml --release -j 6 --out
build/signoff/scd.release`` at commit e74e24a (started 07:27), on the same databases as the
recorded runs of runs/strip-close-01 and runs/top-eco-06. Neither was recorded.

Not run: ``make signoff`` from a clean checkout (a fresh clone and an empty ``build/``). At
the measured stage times (strip about 2.5 hours on four threads from synthesis to its views,
top about 1.3 hours on eight, each sign-off about 20 to 25 minutes) it would not have ended
inside this session, so the release named by the hand-off issue is not marked and no tag is
set.

Results
-------

::

    SIGNOFF PASS scd_strip: 31 passed; not applicable: frozen, levels, faults

    SIGNOFF FAIL scd (not signed off): 28 passed; failed: antenna, ir, slack, electrical;
        not applicable: frozen, faults
    FAIL  antenna   nets: 113 nets break an antenna rule
    FAIL  electrical  slew/func/slow_1p08V_125C: 16 pins over; worst u_mbist/_567_/B 0.9454 ns (at most 0.8)
    FAIL  slack     setup/func/slow_1p08V_125C: -0.040396 ns, u_sun_seq/u_table0/u_macro/A_DOUT[44] to u_sun_seq/u_table0/rdata[44]
    FAIL  ir        drop/VSS: 1.0882 % (at most 1), 13.1 mV at clkbuf_3_5_0_clk_north_regs (3500.4, 2706.09)

Under the release bars an open item fails, so the top's three open items (antenna,
electrical, slack) and its IR failure all read as failures. The strip passes under the
release bars as under the ordinary ones (the extra ``record`` check is the difference
between 30 and 31).
