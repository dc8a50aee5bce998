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
