top-route-01: the top routed on the ECO'd strip's views
======================================================

What was run
------------

``make top-final`` on commit b1b4ffa with 8 threads, from synthesis, on the abstract and
timing views of the ECO'd strip (strip-eco-01) and with the sun tables at the north band's
east end (top-grt-02). Its detailed route stalled in the flow's antenna repair after
routing, so a second detailed route from the same global route, without that repair, ran
beside it at four threads (``SKIP_ANTENNA_REPAIR_POST_DRT=1``, now in the route stage of
commit be842b7) and was taken.

Report lines
------------

::

    [INFO RSZ-0032] Inserted 1137 hold buffers.                     (after the tree)
    Total          2777707        400555           14.42%             0 /  0 /  0   (global route)
        final |       2 |      23 |        5 |      0 |     2 |    +0.0% |    0.019 | ... (setup after global-route repair)
    [INFO RSZ-0032] Inserted 103 hold buffers.
    [INFO GRT-0012] Found 212 antenna violations.   (then 35, 1, 0)
    [INFO DRT-0199]   Number of violations = 16529.  5758. 5573. 469. 73. 0.
    Elapsed time: 19:53.32 (detailed route, 4 threads)
    [INFO ANT-0002] Found 142 net violations.        (after detailed routing)

The stalled run::

    [INFO GRT-0012] Found 142 antenna violations.
    [INFO DRT-0199]   Number of violations = 4798.  707. 668. 92. 27. 27.
    [INFO DRT-0195] Start 6th stubborn tiles iteration.   (over 40 minutes at 27)

Diagnosis
---------

With the tables at the east end, global routing ends with no overflow at 14% use, and
timing after the global-route repair is met at the slow corner. The global-route antenna
repair left none by its own estimate, but the detailed routes put 142 nets over the ratio;
the diodes that the flow then adds crowd the strips' input pins, where the reroute could
not close 27 violations. The route without that repair is clean, and its antenna misses go
to the list of open items for a scripted repair on the routed database.

Not judged here: extracted timing and the sign-off run, which follow the final stage.
