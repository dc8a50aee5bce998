release-02: the release bars and the clean-checkout make signoff, both levels
============================================================================

Sign-off under the release bars
-------------------------------

``signoff run signoff/scd_strip.toml --release -j 6 --out build/signoff/scd_strip.release``
and then ``signoff run signoff/scd.toml --release -j 6 --out build/signoff/scd.release``, at
commit c08546d, on the databases of the recorded runs of runs/top-close-01 (the top) and
runs/strip-close-01 (the strip). Neither was recorded (the ``record`` check compares the
figures with ``runs/signoff.csv``)::

    SIGNOFF PASS scd_strip: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS scd: 32 passed; not applicable: frozen, faults
    PASS  record       19 of 19 items passed      (the strip)
    PASS  record       20 of 20 items passed      (the top)

Against runs/release-01 (the top of runs/top-eco-06: SIGNOFF FAIL on antenna, IR, slack and
electrical), every item of the top passes under the release bars.

The clean-checkout make signoff
-------------------------------

A fresh clone of the repository with ``build/`` a link to an empty folder, run with the
project's pinned thread counts (the strip four, the top eight). A whole run takes about six
hours at those counts, longer than the part of a working session that a run may use, and the
clone was started before the top's closing round existed, so it ran in three steps in the same
clone and the same ``build/``, each a fast-forward of the checkout; the stamps of each stage
hold the content of its inputs, and the steps are listed as they ran:

1. Commit d342614, ``make strip-views`` from the empty ``build/`` (2 h 55 min)::

       strip-synth 19 s, strip-floorplan 16 s, strip-place 800 s, strip-cts 79 s,
       strip-route 3734 s, strip-final 163 s, strip-eco 3808 s, strip-close 1688 s,
       strip-eco-final 143 s, strip-views 52 s

   Its timing views, abstract and final netlist are byte for byte those of
   runs/strip-close-01 (its GDS differs only in its stream header's date).

2. Commit c749fcf, ``make signoff SIGNOFF_FLAGS="--record -j 14"``: the strip's synthesis ran
   again on the assertion-only RTL change (netlist digest unchanged, the later strip stages
   kept), then top-synth 6 s, top-floorplan 7 s, top-place 192 s, top-cts 55 s and top-grt; it
   was stopped in the top's detailed route to move the clone to commit e109982, whose only
   change was the Icarus guard of the RTL assertions.

3. Commit e109982, ``make signoff SIGNOFF_FLAGS="--record -j 14"`` (1 h 45 min): both
   syntheses ran again (digests unchanged), the top's floorplan to global route were kept,
   then top-route 587 s, top-eco 2848 s, top-antennas 933 s (DRT-1231 on the first try at
   u_sun_seq/u_table0/u_macro/A_CLK, then 122 nets to 4 to 0), top-close 138 s (23 pins over
   0.70 ns to none), top-final 97 s, the views, and both sign-off runs::

       SIGNOFF PASS scd_strip: 30 passed; not applicable: frozen, levels, faults, record
       SIGNOFF PASS scd: 31 passed; not applicable: frozen, faults, record

The top's final DEF and netlist and the block's four views are byte for byte those of the
main checkout's runs/top-close-01 (the views' ``rebuilt`` check passes against the committed
ones), and the runs' ``runs/signoff.csv`` equals the committed one. Against the README's table
the run reads the same figures: top setup +0.25557 ns, hold +0.09154 ns (fast), slew worst
0.6995 ns, IR VSS 0.95992% and VDD 0.83467%, power 402.97 mW; strip setup +0.013084 ns, hold
+0.049463 ns, IR VSS 0.07125% and VDD 0.066083%, worst macro-pin slew 0.5907 ns, power
95.181 mW.

Not a single-commit run: the strip's stages ran at d342614 and the top's first stages at
c749fcf, on inputs whose content equals e109982's (the stamps), and no stage that ran at an
earlier commit read a file that differs at e109982 other than the RTL assertions, which
synthesis leaves out.
