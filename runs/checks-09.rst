checks-09: the release 1.2 routing session's guards, seen to fail
================================================================

What was run
------------

At commit 94b7e28, ``make metal-route-selftest-eco2`` (``scripts/metal_route_selftest.sh`` with
``scripts/metal_route_fault.tcl``) on the patched DEFs of runs/strip-eco2-01 and
runs/top-eco2-01 in the main checkout's build, with ``flow/common/metal_route.tcl`` as the
1.2 stages ran it (unchanged since commit 67f8806). Each level's routing session runs five
times: once as the stage runs it (the control), and once with each fault put in ahead of the
router by the wrapper, which renames ``detailed_route`` and sources the routing script:

- ``no_report``: the router routes nothing and writes no violation report;
- ``violation``: the router routes, then one violation entry is added to its report;
- ``unrouted``: the router routes nothing and writes an empty report;
- ``held_listed``: a routed net that the patch did not change is added to the changed nets.

A case passes when the control finishes and writes routes byte for byte equal to the stage's
``5_2_eco2_routes.def``, and when each fault stops the session with that guard's own message.
338 s for both levels, 4 threads.

Results
-------

::

    metal_route_selftest: none         pass (exit 0; metal_route_fault: finished)
    metal_route_selftest: no_report    pass (exit 1; ... metal_route: the router wrote no violation report)
    metal_route_selftest: violation    pass (exit 1; ... metal_route: the router left 1 violations)
    metal_route_selftest: unrouted     pass (exit 1; ... metal_route: changed net u_classify/shadow has no wires)
    metal_route_selftest: held_listed  pass (exit 1; ... metal_route: changed net band_cold is missing or still has wires)
    metal_route_selftest: 5 of 5 cases as expected          (the strip)

    metal_route_selftest: none         pass (exit 0; metal_route_fault: finished)
    metal_route_selftest: no_report    pass (exit 1; ... metal_route: the router wrote no violation report)
    metal_route_selftest: violation    pass (exit 1; ... metal_route: the router left 1 violations)
    metal_route_selftest: unrouted     pass (exit 1; ... metal_route: changed net u_axi_regs/_0665_ has no wires)
    metal_route_selftest: held_listed  pass (exit 1; ... metal_route: changed net aclk is missing or still has wires)
    metal_route_selftest: 5 of 5 cases as expected          (the top)

At commit 493257a the wrapper was made to stop on an unknown fault name and on a router call
without ``-output_drc`` (it had run the router as a control for any other name), and the SRAM
LEF comes from the top's existing variable; ``make metal-route-selftest-eco2`` then gave the
same ten lines (5 of 5 at both levels, 320 s). An unknown fault name stops the wrapper with
exit 1 (``METAL_FAULT=typo``: "metal_route_fault: unknown fault typo").

The guard against a missing violation report, mended after the recorded 1.2 runs, is thereby
seen to fail; so are the violation count, the check that each changed net is routed, and the
check that each listed net came without wires.

The self-test seen to fail
--------------------------

With ``METAL_ROUTE_ROOT`` naming a scratch copy of ``flow/common`` whose routing script had the
report guard and the violation count taken out, the strip's self-test failed, 3 of 5 cases as
expected, exit 1: ``no_report`` stopped only at the later "has no wires" check (the wrong
message), and ``violation`` finished. The scratch copy is not part of the repository.

What was not run
----------------

The faults are put in at the router's call; the router's own report writing was not broken
inside OpenROAD. The self-test reads the build's 1.2 databases, so it is not part of
``make test``.
