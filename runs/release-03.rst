release-03: the release chain from a clean checkout (1.0, 1.1 and 1.2), in steps
=================================================================================

What is run
-----------

A fresh clone of the repository in its own folder, with an empty ``build/``, runs ``make
signoff`` (release 1.0), then ``make signoff-eco1`` (release 1.1) and ``make signoff-eco2``
(release 1.2). A whole chain takes longer than the part of a working session that a run may
use (about six hours for 1.0 at the project's pinned thread counts, the strip four and the top
eight, and about one and a half for 1.1 and 1.2), so it runs in steps in one clone and one
``build/``, each step a fast-forward of the checkout. A stage is kept when the content of its
inputs is unchanged, and no input of a 1.0 or 1.1 stage changed in the commits between the
steps (design review M3), so each step continues the chain of the one before. The steps are
listed as they run.

Steps
-----

1. Commit 21f8c03, ``make signoff SIGNOFF_FLAGS="-j 6"`` from the empty ``build/``, started
   at 08:38 UTC beside the release 1.2 work of the main checkout. Stages finished so far::

       strip-synth 22 s, strip-floorplan 14 s, strip-place 761 s, strip-cts 78 s,
       strip-route 4138 s, strip-final 165 s

   Later in the same step::

       strip-eco 4690 s, strip-close 2077 s, strip-eco-final 202 s, strip-views 63 s,
       top-synth 6 s, top-floorplan 9 s, top-place 313 s, top-cts 59 s, top-grt 76 s,
       top-route 695 s, top-eco 4142 s, top-antennas 1162 s, top-close 167 s, top-final 110 s,
       views (26 files)

   Both levels' final netlists and DEFs and all the views that ``make views`` writes for the
   sign-offs (the block's and the strip's abstracts and slow, typical and fast timing views)
   are byte for byte those of the main checkout's 1.0 build (runs/strip-close-01,
   runs/top-close-01). Each level's GDS differs only in its BGNLIB record and its BGNSTR
   records (210 in the strip, 222 in the block), the library's and the structures' dates
   (``scripts/gds_records_diff.py``, record by record). The strip's sign-off that followed ran
   out of disk space (the machine's disk filled with old scratch builds, since removed): its
   power and IR checks stopped with ``Can't write file`` while building the activity bench.
   That run does not count; the step's two sign-offs are to be run again.

Still to run
------------

The rest of step 1 (both 1.0 sign-offs: ``make signoff`` again in the clone keeps every
stage), then ``make signoff-eco1`` and ``make
signoff-eco2`` in the same clone after a fast-forward to the commit of release 1.2's records.
Each level must end in SIGNOFF PASS with the figures of the README's tables.
