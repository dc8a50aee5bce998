release-03: the release chain from a clean checkout (1.0, 1.1 and 1.2), in steps
=================================================================================

What was run
------------

A fresh clone of the repository in its own folder, with an empty ``build/``, ran ``make
signoff`` (release 1.0), then ``make signoff-eco1`` (release 1.1) and ``make signoff-eco2``
(release 1.2). A whole chain takes longer than the part of a working session that a run may
use (about six hours for 1.0 at the project's pinned thread counts, the strip four and the top
eight, and about one and a half for 1.1 and 1.2), so it ran in two steps in one clone and one
``build/``, the second a fast-forward of the checkout. A stage is kept when the content of its
inputs is unchanged, and no input of a 1.0 or 1.1 stage changed in the commits between the
steps (design review M3; the second step's logs show every 1.0 stage "inputs unchanged"), so
the second step continues the chain of the first. All three ``make signoff`` targets that
count ran at one commit, 8bfe548.

Steps
-----

1. Commit 21f8c03, ``make signoff SIGNOFF_FLAGS="-j 6"`` from the empty ``build/``, started
   at 08:38 UTC on 2026-12-26 beside the release 1.2 work of the main checkout. Stages::

       strip-synth 22 s, strip-floorplan 14 s, strip-place 761 s, strip-cts 78 s,
       strip-route 4138 s, strip-final 165 s, strip-eco 4690 s, strip-close 2077 s,
       strip-eco-final 202 s, strip-views 63 s, top-synth 6 s, top-floorplan 9 s,
       top-place 313 s, top-cts 59 s, top-grt 76 s, top-route 695 s, top-eco 4142 s,
       top-antennas 1162 s, top-close 167 s, top-final 110 s, views (26 files)

   Both levels' final netlists and DEFs and all the views that ``make views`` writes for the
   sign-offs (the block's and the strip's abstracts and slow, typical and fast timing views)
   are byte for byte those of the main checkout's 1.0 build (runs/strip-close-01,
   runs/top-close-01). Each level's GDS differs only in its BGNLIB record and its BGNSTR
   records (210 in the strip, 222 in the block), the library's and the structures' dates
   (``scripts/gds_records_diff.py``, record by record). The strip's sign-off that followed ran
   out of disk space (the machine's disk had filled with old scratch builds, since removed):
   its power and IR checks stopped with ``Can't write file`` while building the activity
   bench. That run does not count.

2. Commit 8bfe548 (a fast-forward from 21f8c03), from 14:19 to 16:20 UTC on 2026-12-26. Each
   command's log shows every stage of the releases before it "inputs unchanged, kept":

   a. ``make signoff SIGNOFF_FLAGS="-j 6"`` (2502 s): every 1.0 stage kept, views written
      again, then::

          SIGNOFF PASS scd_strip: 30 passed; not applicable: lock, frozen, levels, faults
          SIGNOFF PASS scd: 31 passed; not applicable: lock, frozen, faults

      The ``lock`` check found no locked limits beside the clone's folder (the check reads
      them from a fixed place outside the repository), so it compared nothing. The clone's
      parent folder was then given a link to the locked limits, and every later sign-off of
      the step compared them (``PASS lock``); 1.0 was signed off again for that (d).

   b. ``make eco1`` (2624 s, beside the 1.0 sign-offs)::

          eco1-rtl, eco1-synth 22 s, eco1-strip 1511 s, eco1-strip-final 192 s,
          eco1-strip-views 66 s, eco1-top 603 s, eco1-top-final 104 s, eco1-views (26 files)

      Both levels' 6_final.odb, 6_final.def, 6_final.v and 6_final.sdc, and the stage's
      5_route.odb and 6_1_fill.odb, are byte for byte those of the main checkout's 1.1 build
      (runs/strip-eco1-01, runs/top-eco1-01); the views equal the main build's too, the SPEF
      files but for their DATE line and the GDS but for their date records (BGNLIB 1, BGNSTR
      211 in the strip, 223 in the block).

   c. ``make signoff-eco1 SIGNOFF_FLAGS="-j 6"`` (2323 s)::

          SIGNOFF PASS scd_strip_eco1: 32 passed; not applicable: levels, faults
          SIGNOFF PASS scd_eco1: 33 passed; not applicable: faults

   d. ``make signoff SIGNOFF_FLAGS="-j 6"`` again (2085 s, beside ``make eco2`` and the 1.1
      sign-offs), with the lock in place::

          SIGNOFF PASS scd_strip: 31 passed; not applicable: frozen, levels, faults
          SIGNOFF PASS scd: 32 passed; not applicable: frozen, faults

   e. ``make eco2`` (729 s)::

          eco2-rtl, eco2-synth 32 s, eco2-top-synth 7 s, eco2-strip 111 s,
          eco2-strip-final 199 s, eco2-strip-views 71 s, eco2-top 82 s, eco2-top-final 100 s,
          eco2-views (26 files)

      Every database, DEF, netlist and constraints file in both 1.2 stages' results folders
      (start, patched, routed, spliced and final) is byte for byte the main checkout's 1.2
      build (runs/strip-eco2-01, runs/top-eco2-01), and so are the views but
      for the SPEF DATE lines and the GDS date records.

   f. ``make signoff-eco2 SIGNOFF_FLAGS="-j 6"`` (1982 s)::

          SIGNOFF PASS scd_strip_eco2: 32 passed; not applicable: levels, faults
          SIGNOFF PASS scd_eco2: 33 passed; not applicable: faults

Figures against the main checkout
---------------------------------

Each sign-off's ``report.json`` was compared figure by figure with the main checkout's latest
run of the same name (1.0 and 1.1 signed off again at 1b5daf1, 1.2 the recorded runs at
dd57f30): of 100 to 126 figures a run, the only one that differs is ``rtl_simulation_s``,
the bench's wall time. The ``record`` check of every run passes against ``runs/signoff.csv``.
The inputs that the reports hash differ only in the GDS files (date records, as above) and the
synthesized netlists, whose ``src`` attributes hold the checkout's path; their digests
(``flow/common/netlist_digest.sh``) are equal. The figures, as in the README's tables::

    level            setup (ns)  hold (ns)  port skew (ns)  IR drop      power (mW)  ECO cells/nets
    scd_strip        +0.013084   +0.049463  0.4242          0.0713%      95.18       -
    scd              +0.255569   +0.09154   0.2281          0.9599%      402.97      -
    scd_strip_eco1   +0.01036    +0.049329  0.4251          0.0733%      95.51       199 added, 659 nets
    scd_eco1         +0.250823   +0.094998  0.2314          0.9619%      404.46      158 added, 229 nets
    scd_strip_eco2   +0.01036    +0.049329  0.4251          0.0733%      95.52       0 cells, 4 nets
    scd_eco2         +0.250822   +0.094998  0.2314          0.9619%      404.47      0 cells, 14 nets

Both levels of every release end in SIGNOFF PASS with the README's figures. None of these
runs was recorded (``--record`` was not given; the recorded rows stay those of the main
checkout's runs).

What the chain does not show
----------------------------

- Step 1 ran at 21f8c03 and step 2 at 8bfe548. The 1.0 databases of step 1 were kept in step
  2 because their inputs' content was unchanged, which the stage stamps check; the 1.0 stages
  did not run again at 8bfe548.
- The clone ran on the same machine as the main checkout, with the same tools, so it shows
  that the committed files rebuild the releases, not that another machine would.
